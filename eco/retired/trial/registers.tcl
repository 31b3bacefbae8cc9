yosys -import

set out_dir $::env(TRIAL_OUT)
set expect $::env(TRIAL_EXPECT)
set only {}
if {[info exists ::env(TRIAL_ONLY)] && $::env(TRIAL_ONLY) ne ""} {
  set only $::env(TRIAL_ONLY)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set box_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram_256x128.lib]
set gate_libs {}
foreach flavour {LVT RVT SLVT} {
  lappend box_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz} {
    lappend gate_libs $lib_dir/asap7sc7p5t_[string map [list * ${flavour}_SS_nldm] $group]
  }
}
file mkdir $out_dir/sat
file delete {*}[glob -nocomplain $out_dir/sat/*.log] $out_dir/equiv_status.txt $out_dir/changed_registers.txt $out_dir/registers.rpt

# flattened generic gates
# RTL is read as the flow reads it. Enables and resets are unmapped into logic, so each flip-flop's D input
# is its whole next-state function, and undefined values are zero as in the flow's netlist. A netlist keeps
# its flip-flops, clock gates and macros as boxes and takes its gates' functions from Liberty, and its fill
# and tap cells are dropped.
proc generic {files json} {
  design -reset
  foreach lib $::box_libs {
    read_liberty -lib $lib
  }
  if {[llength $files] == 1 && [string match *.v $files]} {
    foreach lib $::gate_libs {
      read_liberty -ignore_miss_func $lib
    }
    read_verilog $files
    hierarchy -top dapitan_frm
    delete t:FILLER* t:TAPCELL* t:DECAP*
    hierarchy -check -top dapitan_frm
    flatten
    opt_clean
  } else {
    read_slang -D SYNTHESIS --ignore-assertions --top dapitan_frm {*}$files
    setattr -unset init
    hierarchy -check -top dapitan_frm
    synth -top dapitan_frm -flatten -noabc -nofsm
    chformal -remove
    delete t:\$print
    dffunmap
    yosys rename -wire -suffix _reg t:\$_*DFF*
  }
  setundef -zero
  opt_clean -purge
  write_json $json
}
generic $::env(TRIAL_GOLD) $out_dir/gold_generic.json
generic $::env(TRIAL_GATE) $out_dir/gate_generic.json

exec python3 eco/trial/registers.py points $out_dir/gold_generic.json $out_dir/gate_generic.json $out_dir {*}$only \
  >@ stdout 2>@ stderr

# next-state functions, register by register
design -reset
read_json $out_dir/gold_points.json
yosys rename dapitan_frm gold
read_json $out_dir/gate_points.json
yosys rename dapitan_frm gate
design -save points
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
tee -o $out_dir/equiv_status.txt equiv_status

# each point left unproven is changed only where SAT finds a counterexample
set input [open $out_dir/equiv_status.txt]
set unproven [regexp -all -inline {Unproven \$equiv \S+: \\(o\d+)_gold} [read $input]]
close $input
if {[llength $unproven]} {
  design -load points
  miter -equiv -flatten -make_outputs gold gate miter
  hierarchy -top miter
  foreach {match port} $unproven {
    tee -q -o $out_dir/sat/$port.log sat -timeout 300 -prove gold_$port gate_$port miter
  }
}

exec python3 eco/trial/registers.py report $out_dir $expect >@ stdout 2>@ stderr
