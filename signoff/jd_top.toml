include = "signoff/jd_top.limits.toml"
design = "design.json"

# LVS, the rtl comparison and the DRC decks run close to their time-outs on this die
patience = 3

[[mode]]
name = "func4"
sdc = ["constraints/jd_top_func4.sdc"]

[[mode]]
name = "func2"
sdc = ["constraints/jd_top_func2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jd_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the partition's views and layout come from its own run of the flow
[[macro]]
name = "jd_stage"
lef = "build/jd_stage/views/jd_stage.lef"
gds = "build/jd_stage/final/jd_stage.gds"
lib = { slow = "build/jd_stage/views/jd_stage_slow.lib", typical = "build/jd_stage/views/jd_stage_typ.lib", fast = "build/jd_stage/views/jd_stage_fast.lib" }


# The flow reads the kit's own cell Liberty, and sign-off must read the same:
# the platform's copy is an older revision whose delays differ by up to 0.28 ns
# on one of the partition's paths.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# the flow reads the kit's own views; sign-off must read the same technology LEF
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
]
gds = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds",
]
netlist = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_512x64_c2_bm_bist.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x64_c2_bm_bist.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/RM_IHPSG13_1P_256x32_c2_bm_bist.cdl",
]

[files]
synth = "build/jd_top/synth/jd_top.v"
def = "build/jd_top/final/jd_top.def"
gds = "build/jd_top/final/jd_top.gds"

# resets
# The partitions are macros here, so the top sees their reset pins and not the synchronizers behind them
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_stage1.rst_n", "u_stage2.rst_n", "u_stage3.rst_n", "u_stage4.rst_n", "u_stage1.ring_rst_n", "u_stage2.ring_rst_n", "u_stage3.ring_rst_n", "u_stage4.ring_rst_n"]
modes = ["func4", "func2"]
reason = "each partition releases both resets through its own jd_reset_sync, which the partition's sign-off checks as a reset scheme; the top only holds stages 3 and 4 in reset behind an AND gate"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func4", "func2"]
reason = "asserted asynchronously, released through jd_reset_sync in each clock domain; rst_n also clears u_ring_node.u_core_release on ring_clk, whose output is core_released"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the resets around jd_reset_sync, and the tester holds them inactive while it shifts"

# settings snapshot from the ring node to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.request"]
reason = "request of the settings snapshot, into u_ring_node.u_snapshot_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_acknowledge"]
reason = "acknowledge of the settings snapshot, into u_snapshot.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_hold"]
reason = "held from the acknowledge until the request drops, and loaded through u_snapshot.u_copy_gate behind u_snapshot.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core_release.second_stage"]
reason = "release of the core reset as the ring domain saw it, into u_snapshot.u_released_sync and u_status.u_released_sync; neither requests before it is high"

# status copy from the core to the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_status.request"]
reason = "request of the status copy, into u_ring_node.u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.status_acknowledge"]
reason = "acknowledge of the status copy, into u_status.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_status.hold"]
reason = "changes only between handshakes, and is loaded behind u_ring_node.u_status_sync"

# ring bypass
[[crossing]]
scheme = "synchroniser"
from = ["u_power_seq.attach_request", "u_power_seq.detach_request"]
reason = "requests of the power sequencer, each into its own synchronizer, u_ring_bypass.u_attach_sync and u_ring_bypass.u_detach_sync; the ring bypass acts on each alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bypass.joined", "u_ring_bypass.bypassed"]
reason = "state of the ring bypass, into u_power_seq.u_joined_sync and u_power_seq.u_bypassed_sync"

# scan flops and chains are inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement, and scan_out is tied low in the RTL"

# Synthesis recodes the builder's and the matched filter's token and line pipelines (layout-10: 2,079 registers of
# the RTL without a partner of the same name, such as u_builder.token[21] against u_builder.full_i[0][0]). The
# project's equivalence job (make equivalence-final-top) proves the final netlist equal to the RTL with registers
# free, and sign-off's equiv passes.
[[retimed]]
registers = ["u_builder.*", "u_matched_filter.*"]
reason = "synthesis recodes the builder's and the matched filter's token and line pipelines; the final netlist is proved equal to the RTL with registers free"

# the feed taps that the grid step places, printed by make power-taps (scripts/power_taps.tcl) for the die of
# 3,597.12 x 2,766.96 um; they move with the floorplan
[power]
sources.VDD = [
  ["TopMetal2", 899.28, 315.34],
  ["TopMetal2", 2697.84, 315.34],
  ["TopMetal2", 482.88, 1147.34],
  ["TopMetal2", 1361.28, 1147.34],
  ["TopMetal2", 482.88, 2235.34],
  ["TopMetal2", 1361.28, 2235.34],
]
sources.VSS = [
  ["TopMetal2", 2697.84, 347.34],
  ["TopMetal2", 899.28, 347.34],
  ["TopMetal2", 922.08, 1179.34],
  ["TopMetal2", 922.08, 2267.34],
  ["TopMetal2", 2708.64, 2254.82],
  ["TopMetal2", 2708.64, 1166.82],
]
sources.VDD_SW = [
  ["TopMetal2", 2269.44, 2222.82],
  ["TopMetal2", 3147.84, 2222.82],
  ["TopMetal2", 2269.44, 1134.82],
  ["TopMetal2", 3147.84, 1134.82],
]
