include = "signoff/idp_part.limits.toml"
design = "designs/idp_part.json"

[[mode]]
name = "func"
sdc = ["constraints/idp_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idp_part/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[timing.port]]
name = ["snd_*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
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
synth = "build/idp_part/synth.v"
def = "build/idp_part/final.def"
gds = "build/idp_part/final.gds"
