SHELL := /bin/bash
LEVELS := rot_lane rot_buffer rot_top

include tools/tools.mk
-include flow/flow.mk
