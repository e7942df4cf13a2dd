# the partition's released layout
[files]
def = "build/lpm_domain/5_final.def"
gds = "build/lpm_domain/final.gds"
