# REPAIR ON GLOBAL ROUTES
# laypnr's repair buffers nets into and over hardened blocks against crosstalk
# from the blocks' wires (RSZ-9972), which no limit of this project asks for:
# 2,827 buffers in 2,649 nets at the top of release 1.1.
set_signoff_parts -noise_cures 0
