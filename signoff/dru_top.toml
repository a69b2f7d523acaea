include = "signoff/dru_top.limits.toml"
design = "designs/dru_top.json"

[files]
synth = "build/dru_top/synth.v"
odb = "build/dru_top/final.odb"
gds = "build/dru_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dru_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "dru_engine"
lef = "build/dru_engine/views/dru_engine.lef"
gds = "build/dru_engine/final.gds"
lib = { slow = "build/dru_engine/views/dru_engine_SS.lib", typical = "build/dru_engine/views/dru_engine_TT.lib", fast = "build/dru_engine/views/dru_engine_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "shifting keeps the reset synchronizer in place, with no bypass"
