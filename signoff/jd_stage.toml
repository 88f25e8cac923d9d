include = "signoff/jd_stage.limits.toml"
design = "designs/jd_stage.json"

# one set of constraints serves both functional modes
[[mode]]
name = "func4"
sdc = ["constraints/jd_stage_func.sdc"]

[[mode]]
name = "func2"
sdc = ["constraints/jd_stage_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jd_stage_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the partition is tested where it stands, by the top's bench, which also builds the top's estimate SRAM
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"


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
synth = "build/jd_stage/synth/jd_stage.v"
def = "build/jd_stage/final/jd_stage.def"
gds = "build/jd_stage/final/jd_stage.gds"

# port budgets, derived from the top's floorplan in the constraints chapter
[[timing.port]]
name = "*"
modes = ["func4", "func2"]
input_ns = [0.0, 5.75]
output_ns = [0.0, 5.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tap_*"
modes = ["func4", "func2"]
output_ns = [0.0, 5.75]
load_ff = 50

[[timing.port]]
name = "ring_in_*"
modes = ["func4", "func2"]
input_ns = [0.0, 37.25]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["func4", "func2"]
output_ns = [0.0, 37.25]
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 29.75]
output_ns = [0.0, 29.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tap_*"
modes = ["shift"]
load_ff = 50

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
load_ff = 50

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func4", "func2"]
reason = "asserted asynchronously, released through jd_reset_sync in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.second_stage"]
modes = ["func4", "func2"]
reason = "the ring domain's reset, asserted at once through jd_reset_sync's clear and released at a ring_clk edge, clears u_status's two-flop chain on clk, whose end is ring_released"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the resets around jd_reset_sync, and the tester holds them inactive while it shifts"

[[crossing]]
scheme = "static"
from = ["stage_id"]
reason = "tied to the stage number in the top"

# status copy from the core to the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_request"]
reason = "request of the status copy, into u_status.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.snapshot_acknowledge"]
reason = "acknowledge of the status copy, into u_ring.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.ring_released"]
reason = "release of the ring reset as the core side saw it, into u_ring.u_released_sync; the ring side requests again only once it is high"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
reason = "held from the acknowledge until the request drops, and loaded behind u_ring.u_acknowledge_sync"

# scan flops and chains are inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement, and scan_out is tied low in the RTL"
