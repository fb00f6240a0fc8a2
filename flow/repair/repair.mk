REPAIR_HOME := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# TIMER OF THE REPAIRS
# The repairs behind the tree and on global routes take each corner's port
# delays as OpenROAD resolves them for the sign-off, on the router's own
# estimated wires, and are timed there again afterwards. The router resolves
# a reference register's clock otherwise (eco_timing.rst in runs). SS and FF
# run side by side, one thread each.
export REPAIR_SCENES = $(REPAIR_HOME)/scenes.tcl
export REPAIR_TIMER = /usr/local/bin/openroad -no_init -no_splash -threads 1 -exit
