# tka_read_limit sign-off configuration

name = "tka_read_limit"
include = ["signoff/tka_deep_buffer.limits.toml", "signoff/tka_deep_buffer.power.toml"]
design = "build/tka_read_limit/src/design.json"

# power at SS for sign-off, at TT from make rl-power-typical
[vars]
power_corner = "SS"

[files]
synth = "build/tka_read_limit/synth.v"
def = "build/tka_read_limit/final.def"
gds = "build/tka_read_limit/final.gds"

[power]
corner = "$power_corner"

[frozen]
start = "build/tka_deep_buffer/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 1.2 is laid out by the derivative's flow in the derivative's outline, pins and pin order, so that the top level can take its abstract in place of the derivative's"

# the derivative's outline: the L of 280.26 x 140.13 um, counted as its bounding box
[[goal]]
figure = "die_area_um2"
max = 39273

# head time at 32 lanes with a fabric latency of 200 cycles and LIMIT 0, as on the derivative
[[goal]]
figure = "bench_head_cycles"
max = 27000

# functional mode
[[mode]]
name = "func"
sdc = ["deep_buffer/tka_deep_buffer_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["deep_buffer/tka_deep_buffer_shift.sdc"]

# key buffers
[[macro]]
name = "fakeram7_256x256"
model = ["build/tka_read_limit/src/sim/fakeram7_256x256.sv"]

# representative-index buffers and candidate banks
[[macro]]
name = "fakeram7_256x32"
model = ["build/tka_read_limit/src/sim/fakeram7_256x32.sv"]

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

# scan ports in functional mode, at half the main clock's period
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
names = ["scan_lockup_2"]
reason = "the lockup latch between the APB-clock and main-clock sections of chain 2, open while pclk is low; placement puts the APB flops on chain 2 in this layout"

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
reason = "the writable fields of CTRL, SHIFT, STATUS and KEYREADS lie in bits 3:0; writes to other bits are ignored"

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
reason = "{LIMIT, ENABLE, SHIFT} changes only on the APB edge that raises the request, or during the APB reset a pclk cycle or more after the request has dropped, and the main domain loads it only while its synchronized request is high and its acknowledge low, which at the rated clocks ends within three clk cycles of the request dropping"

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

# hand-off views, which make rl-views copies into views/tka_read_limit/
[[rebuilt]]
committed = "views/tka_read_limit/tka_top.lef"
built = "build/tka_read_limit/views/tka_top.lef"

[[rebuilt]]
committed = "views/tka_read_limit/tka_top_slow.lib"
built = "build/tka_read_limit/views/tka_top_slow.lib"

[[rebuilt]]
committed = "views/tka_read_limit/tka_top_fast.lib"
built = "build/tka_read_limit/views/tka_top_fast.lib"

[[rebuilt]]
committed = "views/tka_read_limit/tka_top_shift_slow.lib"
built = "build/tka_read_limit/views/tka_top_shift_slow.lib"

[[rebuilt]]
committed = "views/tka_read_limit/tka_top_shift_fast.lib"
built = "build/tka_read_limit/views/tka_top_shift_fast.lib"

[[rebuilt]]
committed = "views/tka_read_limit/tka_top_typical.lib"
built = "build/tka_read_limit/views/tka_top_typical.lib"
