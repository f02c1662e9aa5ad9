# tka_result_key sign-off configuration

name = "tka_result_key"
include = ["signoff/tka.limits.toml", "signoff/tka.power.toml"]
design = "build/tka_result_key/src/design.json"

# netlist of record: release 1.0's synthesis with the change's cones
[files]
synth = "build/tka_result_key/record.v"
def = "build/tka_result_key/final.def"
gds = "build/tka_result_key/final.gds"

# routed layout of release 1.0, which the ECO changes in place
[frozen]
start = "build/tka/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_42714_", "_42713_", "_42706_", "_42704_", "_42700_", "_42696_", "_42720_", "_42719_", "_42718_", "_66343__4575", "_66335__4576"]
reason = "revision 1.1 is an ECO on the routed layout of release 1.0, which keeps its ports, pins, outline and the place of every cell and removes only the cells that the change replaces"

# size of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/tka_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/tka_shift.sdc"]

# key buffers
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# representative-index buffers and candidate banks
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "the lockup latch between the APB-clock and main-clock sections of chain 1, open while pclk is low"

# outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "index pairs are 8-byte aligned and keys 128-byte aligned, so ARADDR[2:0] is always 0"

[[allow]]
what = "constant_output"
names = ["axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "ARLEN is 0 for an index read and 3 for a key read"

# inputs the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields of CTRL, SHIFT and STATUS lie in bits 3:0; writes to other bits are ignored"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "only RRESP[1] marks an error response (SLVERR or DECERR); OKAY and EXOKAY are both success"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "index reads are single beats and key reads are counted in fours, so RLAST carries nothing the engine needs"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage1", "u_main_reset.stage2"]
reason = "the main reset asserts at once and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_regs.u_apb_reset.stage1", "u_regs.u_apb_reset.stage2"]
reason = "the APB reset asserts at once and releases through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_main_reset.stage2", "u_regs.u_apb_reset.stage2"]
reason = "each domain's reset state is passed to the other through a two-flop synchronizer, so each can resend or invalidate the configuration word"

# request and acknowledge of the configuration word and the status snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_ack", "u_regs.config_request", "u_regs.status_ack", "u_regs.status_request"]
reason = "four-phase request and acknowledge between the APB and main domains, each through a two-flop synchronizer"

# words held while their request crosses
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_word"]
to = ["u_regs.config_main"]
reason = "{ENABLE, SHIFT} changes only on the APB edge that raises the request, or during the APB reset a pclk cycle or more after the request has dropped, and the main domain loads it only while its synchronized request is high and its acknowledge low, which at the rated clocks ends within three clk cycles of the request dropping"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_clear"]
to = ["u_regs.clear_index_error", "u_regs.clear_read_error"]
reason = "the write-one-to-clear bits change only on the APB edge that starts a STATUS access, before its request rises, or during the APB reset, which drops the request on its first edge, and the main domain takes them only in the clk cycle in which its synchronized request first finds the acknowledge low, which at the rated clocks comes within three clk cycles of the request rising"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
to = ["u_regs.apb_prdata"]
reason = "the STATUS or HEADS snapshot loads only when the synchronized request finds the acknowledge low outside the main reset, so it is held until the request drops, and PRDATA takes it only while the request and the synchronized acknowledge are both high"

# hand-off views, which make views copies into views/tka_result_key/
[[rebuilt]]
committed = "views/tka_result_key/tka_top.lef"
built = "build/tka_result_key/views/tka_top.lef"

[[rebuilt]]
committed = "views/tka_result_key/tka_top_slow.lib"
built = "build/tka_result_key/views/tka_top_slow.lib"

[[rebuilt]]
committed = "views/tka_result_key/tka_top_fast.lib"
built = "build/tka_result_key/views/tka_top_fast.lib"

[[rebuilt]]
committed = "views/tka_result_key/tka_top_shift_slow.lib"
built = "build/tka_result_key/views/tka_top_shift_slow.lib"

[[rebuilt]]
committed = "views/tka_result_key/tka_top_shift_fast.lib"
built = "build/tka_result_key/views/tka_top_shift_fast.lib"

[[rebuilt]]
committed = "views/tka_result_key/tka_top_typical.lib"
built = "build/tka_result_key/views/tka_top_typical.lib"
