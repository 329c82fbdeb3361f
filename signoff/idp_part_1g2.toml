include = "signoff/idp_part_1g2.limits.toml"
design = "designs/idp_part_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/idp_part/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/idp_part/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# The top's macros appear only in the bench that runs the partition in place.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[timing.port]]
name = ["snd_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[files]
synth = "build/idp_part_1g2/synth.v"
def = "build/idp_part_1g2/finish.def"
gds = "build/idp_part_1g2/finish.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic of its own; the port keeps its test interface the same as the top's"
