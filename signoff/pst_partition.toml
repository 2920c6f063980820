include = "signoff/pst_partition.limits.toml"
design = "designs/pst_partition.json"

[vars]
results = "build/flow/pst_partition/results/asap7/pst_partition/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pst_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pst_partition.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# port budgets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["upd_*", "flush_*"]
input_ns = [-0.085, 0.215]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["spine_*", "rst_n", "hop_*"]
input_ns = [-0.045, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 60]
output_pct = [0, 30]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops, the chain and its lockup latch are inserted in layout; the ports stand in the RTL with scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the chain ends in a lockup latch open on the low phase, so the next partition on another clock tap takes it without a hold race"

# counters that saturate beyond any bench run
[[coverage.exclude]]
module = "pst_partition"
text = ["drops_q <= drops_next[DROP_BITS] ? '1 : drops_next[DROP_BITS-1:0];"]
reason = "the 16-bit drop count saturates only after 65,535 dropped updates in one partition, far more than the drops test makes in its short run; the saturating add is one comparison on the carry"

[[coverage.exclude]]
module = "pst_partition"
text = ["end else if (own_count_next[HOP_COUNT_BITS]) begin"]
reason = "the 31-bit count of flush handshakes in one walk saturates only after 2^31 handshakes, which no simulation reaches"
