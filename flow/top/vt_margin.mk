# SETUP MARGIN OF THE TOP'S THRESHOLD-VOLTAGE STAGE
# This value takes the place of the top's 20 ps in flow/eco/vt.mk. The top's
# stream port paths read about 25 ps less in the flat view, where the mean
# clock arrival that their budget counts from takes in the tiles' registers,
# and the ECO stage's hold buffers took 17 ps more from them in the first
# layout of the stream repair, which left them at +9.0 ps at the top alone.
# The stage therefore keeps 50 ps at SS at the top. In ps.
VT_SETUP_MARGIN_top := 50
