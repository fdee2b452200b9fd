include = ["signoff/ctc_top.limits.toml", "signoff/ctc_top_layout.toml"]
name = "ctc_top-$variant"
design = "designs/ctc_top-$variant.json"

[vars]
variant = "base"
build = "build"                        # -D build=FOLDER judges another build folder (build/fastclear for that revision)

[files]
synth = "$build/ctc_top/synth.v"
def = "$build/ctc_top/final.def"
gds = "$build/ctc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctc_top.sdc"]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pprot"]
reason = "accesses are whole words that start on psel alone, and every access gets the same protection"
