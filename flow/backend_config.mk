# The back end reads the front end's settings and adds its own, so that placement never sees
# the clock tree and routing settings.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
