# Buea-PFE sign-off, 950 MHz speed grade on the product's layout

include = ["signoff/buea_pfe_950.limits.toml", "signoff/buea_pfe.common.toml"]
design = "design_950.json"

# build folder, so that a second build can be judged with -D build=...
[vars]
build = "build"
grade = "950"
