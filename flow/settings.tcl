# PATHS
set kit $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set report_dir build/flow/reports
set synth_netlist build/synth/eru.synth.v
set func_sdc constraints/eru_func.sdc
set shift_sdc constraints/eru_shift.sdc
set threads 4

# CLOCKS
# Functional core period in ps. The constraints read it from
# ERU_CORE_PERIOD_PS, which is set below once a level's settings are read.
set core_period_ps 1000

# LIBRARIES
set vt_flavours {LVT RVT SLVT}
# SLVT cells stay at or below this share, for the slice's leakage.
set max_slvt_percent 28.0
set macro_masters {fakeram_256x128 fakeram7_2048x39}
set lef_files [list \
  $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit/lef/fakeram_256x128.lef \
  $kit/lef/fakeram7_2048x39.lef]
foreach {corner tag} {slow SS fast FF} {
  set corner_libs($corner) {}
  foreach vt $vt_flavours {
    lappend corner_libs($corner) \
      $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The SRAMs have a typical view only, which stands in at both corners.
  lappend corner_libs($corner) $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram7_2048x39.lib
}
# Repairs may size the scan flops and clock gates, but never bring in flops
# without a scan twin, falling-edge flops or latches.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL*}

# FLOORPLAN
# Frozen at RTL freeze from the measured cell area at the starting utilization
# (derivation in the plan): 3,640 sites by 1,456 rows.
set core_width 196.56
set core_height 393.12
set core_margin 1.08
# The locked die-area goal, and the aspect range of the base and its derivatives
set max_die_area 78552
set min_aspect 1.8
set max_aspect 2.2
set site asap7sc7p5t
# Starting utilization is read at the floorplan stage and held to the
# specification's 46% within half a point.
set target_utilization 46.0
set utilization_tolerance 0.5

# KEEP-OUT
# Process monitor in the northeast corner of the block.
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4}

# MACROS
set key_master fakeram_256x128
set ctx_master fakeram7_2048x39
set key_ways 4
set key_depths 2
set ctx_strips 4
set key_name_pattern {u_key\.g_way\[(\d+)\]\.u_sram\.g_row\[(\d+)\]\.u_macro}
set ctx_name_pattern {u_ctx\.g_word\[(\d+)\]\.u_sram\.u_macro}
set min_channel_width 6.0
set ctx_channel_width 8.0
set macro_halo 1.08
# Stacked key macros stand apart by four M4 pitches, because the lowest pin of
# the upper one is too close to the obstruction of the lower one when they abut.
set key_depth_gap 0.192

# PINS
set side_pin_layer M4
set north_pin_layer M5
set pin_edge_gap 2.0
set ahb_pin_centre 60.0
set ahb_pin_pitch 0.6
# Length of the M4 guard beside the side pins (0: none). The base's side pitch
# leaves the router no reason to pass close to a pin.
set side_pin_guard 0.0
# The guard stands off each side pin by the M4 spacing between a minimum-width
# wire and a wide shape, which the router holds a guard to.
set side_pin_guard_clearance 0.072

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m5_macro_pitch 1.35
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set v6_cut_pitch 0.078

# SCAN
set scan_chains 40
set ahb_chain 39
# About 500 flops a chain. The clk_ahb domain has 506 and only chain 39.
set max_chain_length 512
# Synchronizer stages, by register name, that follow each other on a chain:
# first stage, then the stage it feeds.
set sync_stage_pairs {sync_meta data_out reset_delay rst_out}
# After the clock tree, a chain takes the nearest flop on its current leaf
# within this reach (um) before it goes on along its path.
set scan_leaf_reach 4.0
# Flops this close (um) to an SRAM keep their order on the chain.
set scan_macro_clearance 10.0

# PLACEMENT
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.35
# Options of the timing-driven placement after the scan chains
set place_options {}

# SPARE CELLS
# Each group holds these cells (kind, cell, count, tie of the inputs) and one
# tie cell of each level for its inputs, at the smallest drive, in RVT, the
# threshold of nearly every flop and gate. The flop is the design's own scan
# flop and joins a chain. It carries no dont_touch, so that the tree builder
# can clock it, and repair is free to size it.
set spare_cells {
  inv INVx1_ASAP7_75t_R 2 low
  nand2 NAND2x1_ASAP7_75t_R 2 high
  nor2 NOR2x1_ASAP7_75t_R 2 low
  aoi22 AOI22x1_ASAP7_75t_R 1 high
  oai22 OAI22x1_ASAP7_75t_R 1 low
  xor2 XOR2x1_ASAP7_75t_R 1 low
  ao22 AO22x1_ASAP7_75t_R 1 high
  flop SDFHx1_ASAP7_75t_R 1 low
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
# Every datapath site lies within this Manhattan distance (um) of a spare of
# each kind. The grid pitch keeps the allowance for a group's own spread.
set spare_reach 28.0
set spare_spread 3.0
# Channels with spare groups, one to each stretch of this length (um). The key
# channels have none, because their global routes use the M3 and M6 tracks
# that the reserve leaves.
set spare_channel_pitch 40.0
set spare_channels {C0|C1 C2|C3}

# PORTS AND CLOCK TREE
set port_buffer BUFx4f_ASAP7_75t_R
# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's mean clock wire.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_sink_slew 50
# Trunk buffers within this reach (um) of a sibling are merged once the tree
# is built (0: never).
set clock_sibling_reach 0
# The SRAM clocks lead the registers that feed the SRAM inputs, so the SRAM
# hold times are met without padding every input.
set sram_clock_lead 40
set sram_clock_tolerance 8
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_tap_reach 100
set sram_tap_charge 0.2
set hold_margin 5

# FIX ON THE ROUTED LAYOUT
# The last hold and removal misses get buffers in front of their endpoints.
# One such buffer gives at least 8 ps at the fast corner.
set fix_buffer BUFx2_ASAP7_75t_R
set fix_buffer_delay 8.0
set fix_max_endpoints 200

# ROUTING
set clock_routing_layers M4-M7
# The spot that overflows first lies along the upper key SRAMs, where M3 meets
# their pins and the nets between the key channels cross the band on M6, the
# only horizontal layer there, with no pins to reach. M3 and M6 keep less in
# reserve than the other layers.
set route_adjustments {M2 0.5 M3 0.2 M4 0.2 M5 0.25 M6 0.1 M7 0.25}
set route_threads 8
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# DERIVATIVE LEVELS
# A derivative names its settings file in ERU_SETTINGS. That file sets only
# what differs from the base (its outline or its clock) and its own build folder.
if {[info exists ::env(ERU_SETTINGS)] && $::env(ERU_SETTINGS) ne ""} {
  source $::env(ERU_SETTINGS)
}
set ::env(ERU_CORE_PERIOD_PS) $core_period_ps
