# ============================================================================
# synth.tcl : Yosys synthesis of one level onto approved cells
# ============================================================================

yosys -import

set top       $::env(TOP)
set out       $::env(OUT_NETLIST)
set cells_dir $::env(CELLS_DIR)
set lib_dir   $::env(LIB_DIR)
set threads   $::env(THREADS)

# ---------------------------------------------------------------- libraries
set std_libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA INVBUF SIMPLE} {
    lappend std_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend std_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib]

foreach lib $std_libs {
  read_liberty -lib $lib
}
foreach macro $::env(MACROS) {
  read_liberty -lib $lib_dir/$macro.lib
}

# banned cells
set dont_use {}
set handle [open $cells_dir/dont_use.txt]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    lappend dont_use -dont_use $name
  }
}
close $handle
if {[llength $dont_use] == 0} {
  error "$cells_dir/dont_use.txt is empty"
}

# ---------------------------------------------------------------- RTL
# The clock gate wrapper is read as a black box, so that each instance stays
# whole for the ICG map below instead of being inlined as a latch.
set slang_args [list -j $threads --top $top --ignore-assertions --blackboxed-module jpb_clock_gate]
if {[info exists ::env(WALKERS)] && $::env(WALKERS) ne ""} {
  lappend slang_args -G WALKERS=$::env(WALKERS)
}
if {[info exists ::env(BLACKBOX)] && $::env(BLACKBOX) ne ""} {
  foreach module $::env(BLACKBOX) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# A black-boxed block is instantiated bare, as the hardened block will be.
# The front end records its parameters and loop variables on the instance.
if {[info exists ::env(BLACKBOX)] && $::env(BLACKBOX) ne ""} {
  foreach module $::env(BLACKBOX) {
    set dump [file rootname $out].$module.params
    tee -q -o $dump dump t:$module
    set handle [open $dump]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [read $handle]] {
      lappend names $name
    }
    close $handle
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
}

techmap -map [file dirname [info script]]/map_icg.v
hierarchy -check -top $top
select -assert-none t:jpb_clock_gate

# ---------------------------------------------------------------- generic
synth -top $top -flatten -run begin:fine
opt -full
memory_map
opt -full
techmap
opt -fast
select -assert-none t:\$_DLATCH*

# Flops keep the RTL register names for equivalence.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# ---------------------------------------------------------------- flops
# DFFHQN only, as it has the SDFH scan twin that is swapped in before
# placement. DFFHQx4 has none.
dfflibmap -liberty $seq_lib \
  -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* \
  -dont_use DHL* -dont_use DLL* -dont_use ICG*
opt -fast
select -assert-none t:\$_*DFF* t:\$_*SR_*

# ---------------------------------------------------------------- logic
set constr [file rootname $out].abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_R"
puts $handle "set_load 4.0"
close $handle

set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}

# thresholds left out of the recipe
foreach {vt suffix} {LVT L RVT R SLVT SL} {
  if {$vt ni $::env(ABC_VT)} {
    lappend dont_use -dont_use *_ASAP7_75t_$suffix
  }
}
abc -D $::env(ABC_DELAY_PS) -constr $constr {*}$liberty_args {*}$dont_use \
  -dont_use TIEHI* -dont_use TIELO*
opt_clean -purge

# ---------------------------------------------------------------- finish
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert
select -assert-none t:\$*

tee -o [file rootname $out].stat.txt stat -top $top {*}[concat {*}[lmap lib $std_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out
