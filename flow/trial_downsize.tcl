# Trial, not a stage of the flow: how much power would downsizing save on the recovered block?
# Reads the recovery stage's database with the ECO stage's parasitics, keeps the clock network,
# lets repair_timing -recover_power size data cells down within RVT wherever setup at SS keeps
# 15 ps, and writes the result for make power-report. Cells change width and are not legalized
# or routed again, so the figures are estimates at the routed block's parasitics.
source flow/setup.tcl
set ::flow_scan_en_free 1
set ::clock_tree_built 1
set out $::env(STAGE_DIR)
file mkdir $out
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
read_sdc $::env(SDC_FILE)

proc summary {label} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "TRIAL %-7s setup WNS slow %7.1f ps  hold WNS fast %6.1f ps  slow %6.1f ps  core cell area %.1f um2" \
    $label [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::worst_slack -scene slow -min] $area]
}
summary before

# The clock network keeps its cells, so that the tree's balance holds
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr kept
    }
  }
}
puts "TRIAL clock network cells kept: $kept"

# Sizes within RVT only, so that no cell goes to a leakier flavour
unset_dont_use {*_ASAP7_75t_R}
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# The resizer tells the global router of every swap, which crashes on a block whose global routes
# are not loaded, so they are loaded as in the ECO stage and then left alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
repair_timing -setup -recover_power 100 -setup_margin 15 -verbose
summary after

set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {$before($name) ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "TRIAL cells resized: $changed, cells added: $added"
write_db $out/aqp.odb
