# Synthesis

yosys -import
source flow/kit.tcl
read_settings $::env(LEVEL)
set out $::env(BUILD_DIR)

# Read the libraries
set map_libs [kit_libs SS {LVT RVT}]
set seq_lib [lindex [kit_libs SS {LVT}] end]
foreach lib [kit_libs SS {LVT RVT SLVT}] {
  read_liberty -lib -ignore_miss_func $lib
}
foreach name $macro_libs {
  read_liberty -lib $platform/lib/NLDM/$name.lib
}

# Read the RTL
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set files $::env(RTL_FILES)
} else {
  set files {}
  foreach dir $rtl_dirs { lappend files {*}[lsort [glob -nocomplain $dir/*.sv]] }
}
puts "synth: reading [llength $files] files for $top"
set slang_args [list --top $top]
foreach name $black_boxes { lappend slang_args --blackboxed-module $name }
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Drop parameters from black-box instances, which the netlist reader can't take
foreach name $black_boxes {
  set text [tee -q -s result.string dump t:$name]
  foreach parameter [lsort -unique [regexp -all -inline -line {^\s*parameter \\(\S+)} $text]] {
    if {[string match "*parameter*" $parameter]} continue
    setparam -unset $parameter t:$name
  }
}

# Drop assertions, which have no cells
chformal -remove

# Keep selected units apart
foreach name $keep_hierarchy {
  setattr -mod -set keep_hierarchy 1 $name
}

# Map arrays a word at a time and keep registers apart where the level asks for it
# Port merging otherwise widens an array of four 12-bit words into two 24-bit rows, and register merging folds the
# RTL's deliberate register copies into one, so the netlist's registers no longer pair with the RTL's by name.
# The registers' keep attribute goes once the optimisations have run, so that registers that nothing reads are still
# removed: kept, they join a scan chain and no longer look dead to the comparison with the RTL. The RTL's own keep
# on the crossbar's lane links must stay, or the read lanes collapse into gates that take three banks' data.
if {$keep_register_names} {
  yosys proc
  yosys flatten
  yosys memory -nowiden -nosat -nordff
  yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffsr} {t:$aldff}
}

# Coarse synthesis
synth -top $top -flatten -run :fine

# Fine synthesis and flop naming
# With -keepdc a register whose next state is constant stays a register, as in the RTL.
if {$keep_register_names} {
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap
  opt -fast -keepdc
  abc
  opt -fast -keepdc
  setattr -unset keep {t:$_*DFF*}
} else {
  synth -top $top -run fine:check
}
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops, keeping DFFHQx4 out because it has no scan twin
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFHQx4_ASAP7_75t_R
opt

# List the synchroniser flops for scan
# The RTL holds one module per file, so a flop's source file names the wrapper that it came from.
set sync_file [open $out/synth.sync.txt w]
foreach kind {rlb_sync2 rlb_reset_sync} {
  foreach flop [split [string trim [tee -q -s result.string select -list t:DFF* a:src=*/$kind.sv:* %i]] "\n"] {
    if {$flop ne ""} { puts $sync_file "$kind [lindex [split $flop /] end]" }
  }
}
close $sync_file

# Map logic for delay
set abc_args [list -D $synth_period]
foreach lib $map_libs { lappend abc_args -liberty $lib }
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* ASYNC*} { lappend abc_args -dont_use $pattern }
abc {*}$abc_args

# Clean up for place and route
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped -noinit
opt_clean -purge

# Report and write
set stat_args {}
foreach lib [kit_libs SS {LVT RVT SLVT}] { lappend stat_args -liberty $lib }
tee -o $out/synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
puts "synth: wrote $out/synth.v"
