# Settings for the stages after placement
# The placement stages read config.mk alone; the clock tree, routing and
# finishing stages add backend.mk, whose two corners would also change
# placement.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
