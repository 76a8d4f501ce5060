# Buea-PFE sign-off, 850 MHz product

include = ["signoff/buea_pfe.limits.toml", "signoff/buea_pfe.common.toml"]
design = "design.json"

# build folder, so that a second build can be judged with -D build=...
[vars]
build = "build"
grade = "850"
