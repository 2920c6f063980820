include = "signoff/kaikoura_pst.limits.toml"
design = "design.json"

[vars]
results = "build/flow/kaikoura_pst/results/asap7/kaikoura_pst/base"
partition = "build/flow/pst_partition"
views = "build/flow/pst_partition/views"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kaikoura_pst.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kaikoura_pst.sdc"]

[[macro]]
name = "pst_partition"
lef = "$views/pst_partition.lef"
gds = "$partition/results/asap7/pst_partition/base/6_final.gds"
lib = { slow = "$views/pst_partition_slow.lib", typical = "$views/pst_partition_typical.lib", fast = "$views/pst_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# drivers, loads and the budgets of the other ports and modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tp_*"]
modes = ["shift"]
input_ns = [0.0, 0.4641]
output_ns = [0.0, 0.4641]

[[timing.port]]
name = ["core_*"]
modes = ["shift"]
input_ns = [0.0, 0.3927]
output_ns = [0.0, 0.3927]

[[timing.port]]
name = ["dram_*"]
modes = ["shift"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.5712]
output_ns = [0.0, 0.5712]

[[timing.port]]
name = ["pf_*"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 25]
output_pct = [0, 25]

[[crossing]]
scheme = "synchroniser"
from = ["pwr_fail_warn"]
reason = "the power-fail warning is asynchronous at the pin and passes two flops on clk before the sequencer reads it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "both resets are asynchronous at the pins; each domain asserts them at once through kit flops with an asynchronous clear and releases them after two edges"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops, the chains and their lockup latches are inserted in layout; the ports stand in the RTL with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the top's part of each chain (a strip and half of the spine) ends in a lockup latch open on the low phase, so whatever samples scan_out takes it without a hold race"

# the feed points on M9 follow the die and its bump pitch of 50 um, and are entered with the floorplan
[power]
mode = "func"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI response is OKAY, as the register map defines, so both response fields are tied to zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words at 4-byte offsets and every access is a whole word, so the two lowest address bits select nothing"

# counters that saturate or roll over beyond any bench run
[[coverage.exclude]]
module = "pst_deadline_timer"
text = ["end else if (advance && low_full) begin"]
reason = "the upper half of the deadline count moves only after 65,536 clk cycles of one running deadline; the deadline-miss test waits at most 4,000 cycles, and a longer run would exceed the bench's time limit"

[[coverage.exclude]]
module = "pst_partition"
text = ["drops_q <= drops_next[DROP_BITS] ? '1 : drops_next[DROP_BITS-1:0];"]
reason = "the 16-bit drop count saturates only after 65,535 dropped updates in one partition, far more than the drops test makes in its short run; the saturating add is one comparison on the carry"

[[coverage.exclude]]
module = "pst_partition"
text = ["end else if (own_count_next[HOP_COUNT_BITS]) begin"]
reason = "the 31-bit count of flush handshakes in one walk saturates only after 2^31 handshakes, which no simulation reaches"
