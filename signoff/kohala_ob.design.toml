# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops and stitches 16 chains after placement. test_mode is not inserted, because the RTL drives the clock gates' test enable from it."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
reason = "Core reset pin, asynchronous at the pin, into the two-flop u_core_reset_sync on clk and the two-flop u_core_reset_ring_sync on ring_clk."

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["ring_rst_n"]
reason = "Ring reset pin, asynchronous at the pin, into the two-flop u_ring_reset_sync on ring_clk."

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_ring.commit_flag"]
reason = "The ring's commit flag toggles once per ring_update and enters the core through the two-flop u_config.u_commit_sync."

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_ring.shadow", "u_ring.shadow_valid"]
reason = "The shadow and its valid bit change only at a ring_update, never after the commit flag toggle that commits them, and stay still for a ring_clk period after it. The core captures them only on the commit pulse that the synchronized flag gives."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ord_data[115]", "ord_data[116]", "ord_data[117]", "ord_data[118]", "ord_data[119]", "ord_data[120]", "ord_data[121]", "ord_data[122]", "ord_data[123]", "ord_data[124]", "ord_data[125]", "ord_data[126]", "ord_data[127]"]
reason = "Bits 127:115 of the order record are reserved and ignored."

[[allow]]
what = "constant_output"
names = ["tob_data[73]", "tob_data[74]", "tob_data[75]", "tob_data[76]", "tob_data[77]", "tob_data[78]", "tob_data[79]"]
reason = "Bits 79:73 of the top-of-book record are zero by the record format."

# RETIMED
[[retimed]]
registers = ["u_ingress.stage1_sum*", "u_ingress.stage1_carry*"]
reason = "Synthesis builds the tick products' carry-save pairs in its own split. Each pair adds to the RTL's sum, which the equivalence run of the synthesized netlist against the RTL proves, but the two registers of a pair hold other values than the RTL's."
