lassign $argv out_dir alu_lanes keep_hierarchy sdc_file
set rtl_files [lrange $argv 4 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# LVT is read first, so it sets the units and is the first choice for sizing.
# RVT follows for leakage and for the RTL's clock gate cell. SLVT stays out
# while the clock is met without it, to keep its share of cells low.
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# CELLS
# Every flop must have a scan twin with the same output, so the flops with Q
# or with an asynchronous set or reset are left out. Scan flops come only
# from the scan swap, and clock gates only in the RTL's own cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# CLOCK GATES
# Register enables become gates of the RTL's own gate cell, which saves a
# multiplexer for every enabled register and the clock power behind it.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# DESIGN
set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$keep_hierarchy} {
  set_keep_hierarchy -all
}
read_rtl -top iau -parameter ALU_LANES=$alu_lanes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
if {$keep_hierarchy} {
  synthesize
  report_cell_usage > $out_dir/cells_by_module.txt
  report_results > $out_dir/results_hier.txt
  exit 0
}
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/iau.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
