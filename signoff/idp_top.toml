include = ["signoff/idp_top.limits.toml", "signoff/idp_top.bumps.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/idp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idp_top/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "idp_part"
lef = "build/idp_part/abstract/idp_part.lef"
gds = "build/idp_part/final.gds"
lib = { slow = "build/idp_part/abstract/idp_part_ss.lib", typical = "build/idp_part/abstract/idp_part_tt.lib", fast = "build/idp_part/abstract/idp_part_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

[files]
synth = "build/idp_top/synth.v"
def = "build/idp_top/final.def"
gds = "build/idp_top/final.gds"
