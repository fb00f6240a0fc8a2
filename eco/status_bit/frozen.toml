
# FROZEN
[frozen]
start = "build/metal_trial/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "the change is made in metal alone, on spare cells of the routed tile"
