# dfe_channel: channel partition sign-off configuration

include = "signoff/dfe_channel.limits.toml"
design  = "designs/dfe_channel.json"

[files]
synth = "build/dfe_channel/synth.v"
odb   = "build/dfe_channel/final.odb"
gds   = "build/dfe_channel/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dfe_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfe_channel.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added with the chains"

# Port budgets of the partition, from the top's side of each interface: the
# outside takes 40% of the period of the port's clock.
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.355]
against  = "mean"

[[timing.port]]
name     = "ctl_*"
modes    = ["func"]
input_ns = [0.0, 1.420]
against  = "mean"

[[timing.port]]
name     = "tc_*"
modes    = ["func"]
input_ns = [0.0, 1.420]
against  = "mean"

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 1.420]
against   = "mean"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "mean"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4
