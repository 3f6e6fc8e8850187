include = ["signoff/bcu.limits.toml", "signoff/bcu_power.toml"]
design = "designs/bcu.json"

# the top's flow folder and its last stage: eco (the routed top after its ECO); -D top_stage=grt judges
# the globally routed database, which has no GDS
[vars]
tile_views = "build/tile/views"
top_build = "build/top"
top_stage = "eco"
# the database that the last stage starts from, for [frozen]
top_start = "final"

[files]
synth = "$top_build/results/asap7/bcu/base/1_2_yosys.v"
odb = "$top_build/$top_stage.odb"
gds = "$top_build/$top_stage.gds"

# the ECO on the routed top changes sizes and buffers only; its start is the routed top before it
[frozen]
start = "$top_build/$top_start.odb"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/bcu_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bcu_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_shift.sdc"]

# the bench's own models: the write replaces the word, and a stuck-at fault can be set from the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# the hardened tile, by the views of its own flow
[[macro]]
name = "bcu_tile"
lef = "$tile_views/bcu_tile.lef"
gds = "build/tile/results/asap7/bcu_tile/base/6_final.gds"
lib = { slow = "$tile_views/bcu_tile_slow.lib", typical = "$tile_views/bcu_tile_typ.lib", fast = "$tile_views/bcu_tile_fast.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# crossings between clk, tck and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is released through the two-flop reset synchroniser on clk, whose output every core register takes synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchroniser, so that scan patterns control the core reset from the pin. rst_n is held static while the chains shift."

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["tile[*].u_tile.scan_in"]
modes = ["func", "mbist"]
reason = "scan_in reaches only the scan-data (SI) inputs of scan flops, whose scan_enable is 0 in func and mbist, so no register takes it there; setup from scan_in is a false path in those modes (make scan-in-cone proves the structure on the netlists) and its hold check stays. In shift it is timed against clk."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP's flops asynchronously. tms is held high while it rises, as IEEE 1149.1 recommends, so every cleared flop's next state equals its cleared value and a release close to a tck edge changes nothing."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req"]
reason = "BIST request level from tck, taken by the two-flop request synchroniser of the BIST controller on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_ack", "u_stream_in.error"]
reason = "BIST acknowledge level and the sticky error bit from clk, each taken by a two-flop synchroniser of the TAP on tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_result"]
to = ["u_tap.status_rejected", "u_tap.status_fail", "u_tap.status_map"]
reason = "the BIST result is held in clk registers while the acknowledge is high, and the TAP loads it only once its synchronised copy of the acknowledge is high. After a core reset the acknowledge of a refusal can follow the old one before the TAP sees it fall, and a refusal changes only the rejected bit, so the TAP records the whole old result or a rejection; its capture shows fail and the map as 0 beside rejected"

# a residue fills bits 27:0 of its 32-bit lane, and the interface holds bits 31:28 of every output lane at 0
[[allow]]
what = "constant_output"
names = ["out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]", "out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]", "out_data[92]", "out_data[93]", "out_data[94]", "out_data[95]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 31:28 of every output lane are 0 by the interface, since a residue has 28 bits"
