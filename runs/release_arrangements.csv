# Written by scripts/release_sweep.py --random 90 --seeds 1,2 --jobs 3 --out build/release_sweep --csv runs/release_arrangements.csv; do not edit
seed,latency0,latency1,latency2,latency3,leads_cycles,release_gbps,unreleased,reservations,bench
1,96,191,0,25,678,397.96,0,0x11120c0f,PASS
1,105,251,172,0,714,397.92,0,0x130e0c10,PASS
1,0,157,156,276,772,396.18,0,0x0c0f0f14,PASS
1,0,43,252,282,826,396.52,0,0x0c0d1213,PASS
1,50,258,0,142,873,398.35,0,0x0f120c11,PASS
1,0,157,374,377,900,398.06,0,0x0c0c1115,PASS
1,316,0,96,194,987,399.32,0,0x0e11130c,PASS
1,515,501,562,0,1005,399.86,0,0x190c0d0d,PASS
1,0,373,298,462,1072,396.57,0,0x0b0f0d16,PASS
1,0,242,466,408,1122,399.81,0,0x0d0b1016,PASS
1,367,0,106,238,1136,399.32,0,0x0e11130b,PASS
1,486,0,221,490,1144,397.14,0,0x0b11160b,PASS
1,0,58,53,294,1156,396.57,0,0x0b111012,PASS
1,316,0,192,427,1160,396.52,0,0x0b10150e,PASS
1,545,648,0,621,1167,398.01,0,0x0c190b0e,PASS
1,0,781,781,781,1172,398.01,0,0x0b0b0b1c,PASS
1,781,0,781,781,1172,398.01,0,0x0b0b1c0b,PASS
1,781,781,0,781,1172,397.58,0,0x0b1c0b0b,PASS
1,781,781,781,0,1172,399.47,0,0x1c0b0b0b,PASS
1,0,250,159,398,1178,396.57,0,0x0b100e14,PASS
1,0,492,251,510,1180,396.57,0,0x0b110c16,PASS
1,0,539,509,621,1222,396.52,0,0x0b0e0d18,PASS
1,0,206,66,363,1226,396.57,0,0x0b110f13,PASS
1,378,0,170,138,1239,399.32,0,0x1010130b,PASS
1,165,360,60,0,1282,397.96,0,0x12110b0f,PASS
1,489,505,0,165,1292,397.92,0,0x12150b0c,PASS
1,628,656,0,475,1298,397.96,0,0x0f180b0c,PASS
1,0,402,160,478,1308,396.57,0,0x0b110d15,PASS
1,188,259,0,440,1310,396.61,0,0x0b140f10,PASS
1,0,527,568,292,1328,400.2,0,0x110b0c16,PASS
1,224,505,0,405,1329,397.96,0,0x0d150b11,PASS
1,272,395,27,0,1329,397.96,0,0x13120b0e,PASS
1,0,245,415,84,1374,400.2,0,0x110b0e13,PASS
1,72,411,230,0,1396,397.96,0,0x130f0b12,PASS
1,186,549,0,512,1424,397.96,0,0x0c150b12,PASS
1,0,503,381,176,1428,398.35,0,0x110d0b14,PASS
1,230,588,0,598,1464,396.61,0,0x0b160b12,PASS
1,656,0,595,380,1490,399.32,0,0x100c170b,PASS
1,429,0,254,35,1497,399.32,0,0x120e130b,PASS
1,396,475,8,0,1532,397.96,0,0x13130b0c,PASS
1,514,224,218,0,1650,399.32,0,0x1310100b,PASS
1,205,572,0,397,1671,398.35,0,0x0e140b11,PASS
1,3,14,0,379,1680,396.57,0,0x0b111111,PASS
1,0,255,659,598,1686,400.2,0,0x0c0b1216,PASS
1,0,287,681,631,1688,400.2,0,0x0c0b1116,PASS
1,0,520,752,609,1690,400.2,0,0x0d0b0f17,PASS
1,646,233,670,0,1696,400.25,0,0x160b120b,PASS
1,281,697,0,668,1713,397.96,0,0x0b160b12,PASS
1,682,384,0,518,1716,399.32,0,0x0e16100b,PASS
1,303,125,0,526,1725,396.57,0,0x0b13110e,PASS
1,488,271,0,41,1728,399.76,0,0x12130e0b,PASS
1,359,721,0,644,1740,398.01,0,0x0c160b11,PASS
1,315,547,0,142,1776,398.01,0,0x11130b0e,PASS
1,0,575,70,449,1809,397.96,0,0x0d130b14,PASS
1,716,639,0,298,1816,399.32,0,0x11160c0b,PASS
1,0,81,534,309,1818,399.81,0,0x0e0b1213,PASS
1,29,527,0,329,1834,397.96,0,0x0e130b12,PASS
1,0,513,593,40,1839,399.86,0,0x130b0c14,PASS
1,0,641,340,356,1840,397.96,0,0x0f0f0b15,PASS
1,115,0,637,569,1840,399.81,0,0x0c0b1513,PASS
1,0,244,704,612,1884,400.25,0,0x0c0b1215,PASS
1,0,524,100,190,1923,398.35,0,0x10110b13,PASS
1,655,9,642,0,1971,399.32,1,0x140b140b,FAIL
1,745,0,565,351,1978,399.37,0,0x100d160b,PASS
1,198,707,0,745,1995,396.13,0,0x0b150b13,PASS
1,710,664,0,118,2022,399.32,0,0x13150b0b,PASS
1,0,456,521,781,2049,396.57,0,0x0b0e0f16,PASS
1,0,456,781,521,2049,395.42,1,0x0e0b0f16,FAIL
1,0,521,456,781,2049,396.61,0,0x0b0f0e16,PASS
1,0,521,781,456,2049,399.81,0,0x0f0b0e16,PASS
1,0,781,456,521,2049,398.35,0,0x0e0f0b16,PASS
1,0,781,521,456,2049,398.35,0,0x0f0e0b16,PASS
1,456,0,521,781,2049,396.57,0,0x0b0e160f,PASS
1,456,0,781,521,2049,395.5,1,0x0e0b160f,FAIL
1,456,521,0,781,2049,396.57,0,0x0b160e0f,PASS
1,456,521,781,0,2049,399.86,0,0x160b0e0f,PASS
1,456,781,0,521,2049,398.4,0,0x0e160b0f,PASS
1,456,781,521,0,2049,393.92,1,0x160e0b0f,FAIL
1,521,0,456,781,2049,396.61,0,0x0b0f160e,PASS
1,521,0,781,456,2049,395.5,1,0x0f0b160e,FAIL
1,521,456,0,781,2049,396.57,0,0x0b160f0e,PASS
1,521,456,781,0,2049,395.42,1,0x160b0f0e,FAIL
1,521,781,0,456,2049,398.4,0,0x0f160b0e,PASS
1,521,781,456,0,2049,393.92,1,0x160f0b0e,FAIL
1,781,0,456,521,2049,399.32,0,0x0e0f160b,PASS
1,781,0,521,456,2049,399.32,0,0x0f0e160b,PASS
1,781,456,0,521,2049,399.32,0,0x0e160f0b,PASS
1,781,456,521,0,2049,399.37,0,0x160e0f0b,PASS
1,781,521,0,456,2049,399.32,0,0x0f160e0b,PASS
1,781,521,456,0,2049,399.37,0,0x160f0e0b,PASS
1,0,636,517,20,2056,394.6,1,0x130c0b14,FAIL
1,757,681,215,0,2062,399.37,0,0x15120c0b,PASS
1,0,630,34,452,2106,394.48,1,0x0d130b13,FAIL
1,0,71,503,2,2154,390.83,2,0x110b1011,FAIL
1,628,271,177,0,2154,394.84,1,0x13110f0b,FAIL
1,717,245,460,0,2169,399.37,1,0x140e110b,FAIL
1,713,215,0,475,2174,399.37,1,0x0e14110b,FAIL
1,733,400,0,319,2220,395.32,2,0x10140f0b,FAIL
1,0,149,660,346,2228,396.7,1,0x0f0b1113,FAIL
1,0,168,428,706,2283,396.61,0,0x0b0e1214,PASS
1,101,278,0,636,2294,391.78,1,0x0b130f11,FAIL
1,383,699,163,0,2326,391.73,3,0x13110b0f,FAIL
1,0,0,781,781,2343,377.55,6,0x0b0b1414,FAIL
1,0,260,521,781,2343,385.68,3,0x0b0e1114,FAIL
1,0,260,781,521,2343,386.65,4,0x0e0b1114,FAIL
1,0,521,260,781,2343,385.93,3,0x0b110e14,FAIL
1,0,521,781,260,2343,386.91,4,0x110b0e14,FAIL
1,0,781,0,781,2343,384.01,5,0x0b140b14,FAIL
1,0,781,260,521,2343,389.01,3,0x0e110b14,FAIL
1,0,781,521,260,2343,389.01,3,0x110e0b14,FAIL
1,0,781,781,0,2343,378.09,7,0x140b0b14,FAIL
1,260,0,521,781,2343,393.88,1,0x0b0e1411,FAIL
1,260,0,781,521,2343,386.65,4,0x0e0b1411,FAIL
1,260,521,0,781,2343,392.93,1,0x0b140e11,FAIL
1,260,521,781,0,2343,394.21,2,0x140b0e11,FAIL
1,260,781,0,521,2343,386.2,4,0x0e140b11,FAIL
1,260,781,521,0,2343,377.56,6,0x140e0b11,FAIL
1,521,0,260,781,2343,389.88,2,0x0b11140e,FAIL
1,521,0,781,260,2343,384.44,4,0x110b140e,FAIL
1,521,260,0,781,2343,388.72,2,0x0b14110e,FAIL
1,521,260,781,0,2343,391.75,2,0x140b110e,FAIL
1,521,781,0,260,2343,394.74,2,0x11140b0e,FAIL
1,521,781,260,0,2343,386.05,4,0x14110b0e,FAIL
1,781,0,0,781,2343,386.72,4,0x0b14140b,FAIL
1,781,0,260,521,2343,399.32,1,0x0e11140b,FAIL
1,781,0,521,260,2343,395.05,2,0x110e140b,FAIL
1,781,0,781,0,2343,377.02,7,0x140b140b,FAIL
1,781,260,0,521,2343,395.85,2,0x0e14110b,FAIL
1,781,260,521,0,2343,387.68,4,0x140e110b,FAIL
1,781,521,0,260,2343,391.57,3,0x11140e0b,FAIL
1,781,521,260,0,2343,387.68,4,0x14110e0b,FAIL
1,781,781,0,0,2343,383.32,6,0x14140b0b,FAIL
1,128,701,391,0,2376,379.51,6,0x130e0b12,FAIL
1,386,727,206,0,2384,398.4,1,0x14110b0f,FAIL
1,586,0,134,27,2396,395.05,2,0x1110120b,FAIL
1,0,671,288,121,2406,381.45,4,0x110f0b13,FAIL
1,728,0,6,536,2463,383.36,4,0x0d13130b,FAIL
1,213,202,689,0,2478,384.53,4,0x130b1010,FAIL
1,728,0,258,238,2532,382.78,4,0x1010130b,FAIL
1,759,167,416,0,2541,381.73,7,0x130f110b,FAIL
1,764,446,0,82,2646,380.79,7,0x12130e0a,FAIL
1,222,56,695,0,2710,376.35,6,0x120a1210,FAIL
1,191,681,0,38,2721,369.04,11,0x12120a10,FAIL
1,667,110,77,0,2721,395.12,3,0x1211110a,FAIL
1,238,237,769,0,2748,365.23,11,0x130a1010,FAIL
1,170,110,0,720,2820,375.38,5,0x0a121110,FAIL
1,141,136,0,769,3045,375.38,6,0x0a121111,FAIL
1,90,127,758,0,3086,366.34,12+,0x120a1111,FAIL
1,0,0,0,781,3514,337.6,17+,0x0a111111,FAIL
1,0,0,781,0,3514,335.12,20+,0x110a1111,FAIL
1,0,781,0,0,3514,333.62,24+,0x11110a11,FAIL
1,781,0,0,0,3514,339.25,24+,0x1111110a,FAIL
2,96,191,0,25,678,398.62,0,0x11120c0f,PASS
2,105,251,172,0,714,398.28,0,0x130e0c10,PASS
2,0,157,156,276,772,397.55,0,0x0c0f0f14,PASS
2,0,43,252,282,826,397.07,0,0x0c0d1213,PASS
2,50,258,0,142,873,398.71,0,0x0f120c11,PASS
2,0,157,374,377,900,395.82,0,0x0c0c1115,FAIL
2,316,0,96,194,987,397.89,0,0x0e11130c,PASS
2,515,501,562,0,1005,395.68,0,0x190c0d0d,FAIL
2,0,373,298,462,1072,397.6,0,0x0b0f0d16,PASS
2,0,242,466,408,1122,395.44,0,0x0d0b1016,FAIL
2,367,0,106,238,1136,398.37,0,0x0e11130b,PASS
2,486,0,221,490,1144,398.04,0,0x0b11160b,PASS
2,0,58,53,294,1156,397.7,0,0x0b111012,PASS
2,316,0,192,427,1160,397.65,0,0x0b10150e,PASS
2,545,648,0,621,1167,398.62,0,0x0c190b0e,PASS
2,0,781,781,781,1172,395.72,0,0x0b0b0b1c,FAIL
2,781,0,781,781,1172,395.63,0,0x0b0b1c0b,FAIL
2,781,781,0,781,1172,397.89,0,0x0b1c0b0b,PASS
2,781,781,781,0,1172,395.63,0,0x1c0b0b0b,FAIL
2,0,250,159,398,1178,397.65,0,0x0b100e14,PASS
2,0,492,251,510,1180,397.5,0,0x0b110c16,PASS
2,0,539,509,621,1222,397.6,0,0x0b0e0d18,PASS
2,0,206,66,363,1226,397.94,0,0x0b110f13,PASS
2,378,0,170,138,1239,398.28,0,0x1010130b,PASS
2,165,360,60,0,1282,398.71,0,0x12110b0f,PASS
2,489,505,0,165,1292,398.62,0,0x12150b0c,PASS
2,628,656,0,475,1298,398.23,0,0x0f180b0c,PASS
2,0,402,160,478,1308,397.7,0,0x0b110d15,PASS
2,188,259,0,440,1310,397.45,0,0x0b140f10,PASS
2,0,527,568,292,1328,395.58,0,0x110b0c16,FAIL
2,224,505,0,405,1329,398.67,0,0x0d150b11,PASS
2,272,395,27,0,1329,398.23,0,0x13120b0e,PASS
2,0,245,415,84,1374,395.58,0,0x110b0e13,FAIL
2,72,411,230,0,1396,398.33,0,0x130f0b12,PASS
2,186,549,0,512,1424,398.67,0,0x0c150b12,PASS
2,0,503,381,176,1428,398.57,0,0x110d0b14,PASS
2,230,588,0,598,1464,397.55,0,0x0b160b12,PASS
2,656,0,595,380,1490,398.28,0,0x100c170b,PASS
2,429,0,254,35,1497,398.28,0,0x120e130b,PASS
2,396,475,8,0,1532,398.28,0,0x13130b0c,PASS
2,514,224,218,0,1650,398.18,0,0x1310100b,PASS
2,205,572,0,397,1671,398.71,0,0x0e140b11,PASS
2,3,14,0,379,1680,397.65,0,0x0b111111,PASS
2,0,255,659,598,1686,395.63,0,0x0c0b1216,FAIL
2,0,287,681,631,1688,395.68,0,0x0c0b1116,FAIL
2,0,520,752,609,1690,395.63,0,0x0d0b0f17,FAIL
2,646,233,670,0,1696,395.63,0,0x160b120b,FAIL
2,281,697,0,668,1713,398.67,0,0x0b160b12,PASS
2,682,384,0,518,1716,398.28,0,0x0e16100b,PASS
2,303,125,0,526,1725,397.65,0,0x0b13110e,PASS
2,488,271,0,41,1728,398.13,0,0x12130e0b,PASS
2,359,721,0,644,1740,398.67,0,0x0c160b11,PASS
2,315,547,0,142,1776,398.67,0,0x11130b0e,PASS
2,0,575,70,449,1809,398.67,0,0x0d130b14,PASS
2,716,639,0,298,1816,390.0,2,0x11160c0b,FAIL
2,0,81,534,309,1818,396.11,0,0x0e0b1213,PASS
2,29,527,0,329,1834,398.71,0,0x0e130b12,PASS
2,0,513,593,40,1839,396.11,0,0x130b0c14,PASS
2,0,641,340,356,1840,398.71,0,0x0f0f0b15,PASS
2,115,0,637,569,1840,395.68,0,0x0c0b1513,FAIL
2,0,244,704,612,1884,395.63,0,0x0c0b1215,FAIL
2,0,524,100,190,1923,398.67,0,0x10110b13,PASS
2,655,9,642,0,1971,396.2,0,0x140b140b,PASS
2,745,0,565,351,1978,389.92,2,0x100d160b,FAIL
2,198,707,0,745,1995,397.55,0,0x0b150b13,PASS
2,710,664,0,118,2022,393.8,1,0x13150b0b,FAIL
2,0,456,521,781,2049,397.7,0,0x0b0e0f16,PASS
2,0,456,781,521,2049,395.68,0,0x0e0b0f16,FAIL
2,0,521,456,781,2049,397.74,0,0x0b0f0e16,PASS
2,0,521,781,456,2049,395.63,0,0x0f0b0e16,FAIL
2,0,781,456,521,2049,398.67,0,0x0e0f0b16,PASS
2,0,781,521,456,2049,398.67,0,0x0f0e0b16,PASS
2,456,0,521,781,2049,397.6,0,0x0b0e160f,PASS
2,456,0,781,521,2049,395.68,0,0x0e0b160f,FAIL
2,456,521,0,781,2049,393.27,1,0x0b160e0f,FAIL
2,456,521,781,0,2049,395.58,0,0x160b0e0f,FAIL
2,456,781,0,521,2049,394.28,1,0x0e160b0f,FAIL
2,456,781,521,0,2049,398.67,0,0x160e0b0f,PASS
2,521,0,456,781,2049,397.55,0,0x0b0f160e,PASS
2,521,0,781,456,2049,395.68,0,0x0f0b160e,FAIL
2,521,456,0,781,2049,393.27,1,0x0b160f0e,FAIL
2,521,456,781,0,2049,395.68,0,0x160b0f0e,FAIL
2,521,781,0,456,2049,394.33,1,0x0f160b0e,FAIL
2,521,781,456,0,2049,398.71,0,0x160f0b0e,PASS
2,781,0,456,521,2049,398.33,0,0x0e0f160b,PASS
2,781,0,521,456,2049,394.11,1,0x0f0e160b,FAIL
2,781,456,0,521,2049,393.7,1,0x0e160f0b,FAIL
2,781,456,521,0,2049,398.28,0,0x160e0f0b,PASS
2,781,521,0,456,2049,389.73,2,0x0f160e0b,FAIL
2,781,521,456,0,2049,398.13,0,0x160f0e0b,PASS
2,0,636,517,20,2056,398.57,0,0x130c0b14,PASS
2,757,681,215,0,2062,393.43,2,0x15120c0b,FAIL
2,0,630,34,452,2106,398.33,0,0x0d130b13,PASS
2,0,71,503,2,2154,391.81,2,0x110b1011,FAIL
2,628,271,177,0,2154,389.48,2,0x13110f0b,FAIL
2,717,245,460,0,2169,395.61,1,0x140e110b,FAIL
2,713,215,0,475,2174,390.88,3,0x0e14110b,FAIL
2,733,400,0,319,2220,381.05,4,0x10140f0b,FAIL
2,0,149,660,346,2228,391.24,1,0x0f0b1113,FAIL
2,0,168,428,706,2283,397.7,0,0x0b0e1214,PASS
2,101,278,0,636,2294,389.54,2,0x0b130f11,FAIL
2,383,699,163,0,2326,385.22,3,0x13110b0f,FAIL
2,0,0,781,781,2343,379.47,5,0x0b0b1414,FAIL
2,0,260,521,781,2343,387.01,3,0x0b0e1114,FAIL
2,0,260,781,521,2343,394.27,1,0x0e0b1114,FAIL
2,0,521,260,781,2343,386.06,3,0x0b110e14,FAIL
2,0,521,781,260,2343,390.65,2,0x110b0e14,FAIL
2,0,781,0,781,2343,382.8,5,0x0b140b14,FAIL
2,0,781,260,521,2343,389.5,2,0x0e110b14,FAIL
2,0,781,521,260,2343,395.26,1,0x110e0b14,FAIL
2,0,781,781,0,2343,390.81,2,0x140b0b14,FAIL
2,260,0,521,781,2343,383.09,4,0x0b0e1411,FAIL
2,260,0,781,521,2343,388.31,2,0x0e0b1411,FAIL
2,260,521,0,781,2343,385.51,4,0x0b140e11,FAIL
2,260,521,781,0,2343,392.12,1,0x140b0e11,FAIL
2,260,781,0,521,2343,389.87,2,0x0e140b11,FAIL
2,260,781,521,0,2343,398.67,0,0x140e0b11,PASS
2,521,0,260,781,2343,381.88,4,0x0b11140e,FAIL
2,521,0,781,260,2343,384.75,3,0x110b140e,FAIL
2,521,260,0,781,2343,385.43,4,0x0b14110e,FAIL
2,521,260,781,0,2343,392.27,1,0x140b110e,FAIL
2,521,781,0,260,2343,386.51,3,0x11140b0e,FAIL
2,521,781,260,0,2343,389.55,2,0x14110b0e,FAIL
2,781,0,0,781,2343,375.77,6,0x0b14140b,FAIL
2,781,0,260,521,2343,383.43,4,0x0e11140b,FAIL
2,781,0,521,260,2343,384.28,4,0x110e140b,FAIL
2,781,0,781,0,2343,378.02,6,0x140b140b,FAIL
2,781,260,0,521,2343,382.62,4,0x0e14110b,FAIL
2,781,260,521,0,2343,390.71,3,0x140e110b,FAIL
2,781,521,0,260,2343,382.12,4,0x11140e0b,FAIL
2,781,521,260,0,2343,389.26,3,0x14110e0b,FAIL
2,781,781,0,0,2343,382.44,5,0x14140b0b,FAIL
2,128,701,391,0,2376,386.18,3,0x130e0b12,FAIL
2,386,727,206,0,2384,389.5,2,0x14110b0f,FAIL
2,586,0,134,27,2396,370.28,7,0x1110120b,FAIL
2,0,671,288,121,2406,394.76,1,0x110f0b13,FAIL
2,728,0,6,536,2463,380.52,5,0x0d13130b,FAIL
2,213,202,689,0,2478,383.48,4,0x130b1010,FAIL
2,728,0,258,238,2532,372.8,7,0x1010130b,FAIL
2,759,167,416,0,2541,379.08,5,0x130f110b,FAIL
2,764,446,0,82,2646,374.21,8,0x12130e0a,FAIL
2,222,56,695,0,2710,376.45,6,0x120a1210,FAIL
2,191,681,0,38,2721,382.22,4,0x12120a10,FAIL
2,667,110,77,0,2721,367.2,9,0x1211110a,FAIL
2,238,237,769,0,2748,372.82,7,0x130a1010,FAIL
2,170,110,0,720,2820,373.05,8,0x0a121110,FAIL
2,141,136,0,769,3045,365.55,11,0x0a121111,FAIL
2,90,127,758,0,3086,367.45,11,0x120a1111,FAIL
2,0,0,0,781,3514,323.84,21+,0x0a111111,FAIL
2,0,0,781,0,3514,331.25,21+,0x110a1111,FAIL
2,0,781,0,0,3514,338.64,18+,0x11110a11,FAIL
2,781,0,0,0,3514,329.44,22+,0x1111110a,FAIL
