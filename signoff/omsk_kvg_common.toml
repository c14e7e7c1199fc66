# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/omsk_kvg.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/omsk_kvg.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# PORTS
# Every port is driven by the neighbour's BUFx4 and loaded by its input buffer and the
# wire across the abutment, as the SDC sets them.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Shift mode runs both clocks at 100 MHz; the SDC keeps the functional budgets, of
# which the south stream's 380 ps is the smallest, and gives scan ports 40% of the period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# The tester's scan ports keep 40% of the core_clk period each way in the functional
# mode too, where scan_en holds the chains still.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chains are stitched after it"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arlen*", "axi_arsize*", "axi_arburst*"]
reason = "every burst is one whole 2 KB tile: 32 beats of 64 bytes, INCR"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_araddr[10]"]
reason = "every tile address is 2,048-byte aligned, so its low eleven bits are zero (Omsk-KVG interface, AXI4 read master)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole 32-bit words, so the byte address bits are ignored (Omsk-KVG interface, APB)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch ahead of the apb_clk tail of chain 7 holds the last core_clk flop's scan data through the high phase (Omsk-KVG specification, Modes and scan)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["apb.request"]
reason = "the APB request level enters the core domain through the two-flop kvg_sync of kvg_regs (Omsk-KVG specification, APB crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["regs.acknowledge"]
reason = "the acknowledge level returns to the APB domain through the two-flop kvg_sync of kvg_apb (Omsk-KVG specification, APB crossing)"

[[crossing]]
scheme = "qualified"
from = ["apb.request_write", "apb.request_address", "apb.request_wdata"]
reason = "the write flag, address and write data are held stable while the request level is high, and the core side copies them only once the synchronized request is seen (Omsk-KVG specification, APB crossing)"

[[crossing]]
scheme = "qualified"
from = ["regs.response_rdata", "regs.response_error"]
reason = "the read data and error are held while the acknowledge is high, and the APB side takes them only once the synchronized acknowledge is seen (Omsk-KVG specification, APB crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["apb.core_active_synchronizer.first_stage"]
modes = ["func"]
reason = "the APB side sees the core in reset through a two-flop kvg_sync of its own clock (Omsk-KVG specification, APB crossing)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through kvg_reset_sync and the kvg_port_gate chains (Omsk-KVG specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "apb_rst_n is asserted asynchronously and released through kvg_reset_sync and the kvg_port_gate chain (Omsk-KVG specification, Resets)"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs held constant by the tester in each mode, low in func and high in shift (Omsk-KVG specification, Modes and scan)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw resets to every flop in shift mode, where the tester holds them (Omsk-KVG specification, Modes and scan)"
