amur_rlb global route on the default floorplan
==============================================

The RTL of 1e7596e (53,210 cells at synthesis) on the default single-bank floorplan, which places at -4.8 ps
(``runs/top_rtl_timing.rst``), was taken through global route with ``make groute-top`` on 4 threads, in a build
folder of its own, with the partition views of the partition's current placement. Timing is at SS with 5% derates,
the specification's uncertainty and ideal clocks, on global-route wires.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              583215        282434           48.43%             7 /  1 / 21810
   M3             1101324        527491           47.90%             2 /  9 / 5718
   M4             1024695        528228           51.55%             8 /  1 / 43252
   M5             1258971        523629           41.59%             2 /  6 / 946
   M6             1200772        740745           61.69%             7 /  1 / 34843
   M7             1093268        148918           13.62%             1 /  3 / 110
   Total          6262245       2751445           43.94%            27 / 21 / 106679

   groute: most cell-bus wires on M6 across one bank 512 (limit 850)
   groute: reported overflow by band: north band 3768, bank row 9734, partitions 11213, south channel 1768
   groute: reported overflow by net: top logic 6294, read data 3933, repair buffers 10622, partition outputs 1188, partition inputs 3592, write data 854

The cell buses stay within DR-12's M6 budget (512 wires over one bank against about 850). The overflow is about the
same as on the first route of b573001 (108,135) and 2.5 times that of the paired bank row (43,241 on 96dc5d3): with
one bank behind each channel, ten pin channels carry the write selects, and the top's logic and repair buffers fill
the 12 um channels above the partitions and between the banks. ``core_clk`` reads -665.9 ps (TNS -145.3 ns) on
global-route wires, led by the read scheduler's paths to the bank pins and the late lane, whose wires detour round
the congested row; the plane clocks have +386.8 ps or more.

.. image:: top_final_groute_congestion.png

Neither floorplan routes yet. The paired row is the better start for routing and the single row for timing, and the
next floorplan work has to bring both together.

Not checked
-----------

Hold, the clock tree, the fast and typical corners and the shift mode were not run. The pictures were scaled to 640
pixels.
