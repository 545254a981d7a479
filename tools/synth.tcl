lassign $argv netlist stages reports sdc
set sources [lrange $argv 4 end]
set kit $env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram7_2048x39.lib]
read_lef [list $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeram_256x128.lef $kit/lef/fakeram7_2048x39.lef]

# CELL CHOICE
# Plain flops must have a scan twin (DFFHQN to SDFH), so DFFHQx4, the falling-edge
# flops and the latches are barred. Clock gates come only from the RTL's eru_icg.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top eru $sources
read_sdc -read_dir /opt/signoff $sdc

# High effort, which also builds at the default effort and keeps the better
# of the two by its estimate: against the default it gave 87 um2 less cell area
# and 3,181 fewer cells, and the starting utilization at the floorplan stage
# fell from 46.52% to 46.41% (run r10).
synthesize -effort high -stages $stages

# REPORTS
file mkdir $reports
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
