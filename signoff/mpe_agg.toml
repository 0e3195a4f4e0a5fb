include = ["signoff/mpe_agg.limits.toml", "signoff/handoff.toml"]
design = "designs/mpe_agg.json"

# The routed partition's hand-off variant by default; -D variant=base judges the flow's own result, -D
# variant=grid its supply grid rebuilt, -D variant=eco the ECO stage's first round, and -D stage=3_place
# -D variant=base the placed database.
[vars]
stage = "6_final"
variant = "$agg"

[files]
synth = "build/flow/results/asap7/mpe_agg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mpe_agg/$variant/$stage.odb"
gds = "build/flow/results/asap7/mpe_agg/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = "rtl/macros/fakeram_256x128.sv"

[[mode]]
name = "func"
sdc = ["constraints/mpe_agg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpe_agg.sdc"]

# Port budgets of the partition: the top's side of each crossing takes 45% of the core period
# (500 ps of 1111), from its register through wire and repeaters to the pin, or from the pin to its
# capture register with setup. Both sides register at the pins, so the minimum is zero.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The partition takes the top's test controls with its scan pins, but has no reset synchronizer of
# its own to bypass, since its reset comes synchronized from the top.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, so no partition logic reads test_mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops, clock gates take scan_en and the chains are stitched in the flow after synthesis"
