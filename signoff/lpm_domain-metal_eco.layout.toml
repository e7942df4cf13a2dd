# The metal-only change on the partition's final layout (flow/metal_eco.mk): two spare
# inverters of one cluster put in series before a register's data pin, routed on the metal
# stack alone. The frozen check holds the base layers (the same cells in the same places, fill
# too), pins, outline and ports to the released layout, and the supply grid's layers above the
# signal routing.
[files]
def = "build/lpm_domain_metal_eco/5_final.def"
gds = "build/lpm_domain_metal_eco/final.gds"

[frozen]
start = "build/lpm_domain/5_final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A metal-only change keeps every mask below Metal1, the partition's pins and its grid; its wires change on Metal1 to Metal5."
