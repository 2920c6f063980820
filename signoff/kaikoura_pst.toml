include = "signoff/kaikoura_pst.limits.toml"
design = "design.json"

[vars]
results = "build/flow/kaikoura_pst/results/asap7/kaikoura_pst/base"
partition = "build/flow/pst_partition/results/asap7/pst_partition/base"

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
lef = "$partition/pst_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/pst_partition_slow.lib", typical = "$partition/pst_partition_typ.lib", fast = "$partition/pst_partition_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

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
reason = "the spine's part of chain 0 ends in a lockup latch open on the low phase, so partition 0 on another clock tap takes it without a hold race"

# the feed points on M9 follow the die and its bump pitch of 50 um, and are entered with the floorplan
[power]
mode = "func"
