# rxbf_tile: clock tree, routing and finishing
#
# The make stages from the clock tree on read this file, which adds to the placement settings
# without changing them, so that a change here reruns only the stages after placement.

include $(dir $(DESIGN_CONFIG))config.mk

# Global routing: the platform's 0.25 capacity adjustment on M2 to M5; repair with the
# global-route parasitics at both corners.
export SKIP_INCREMENTAL_REPAIR = 0

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64

# ASAP7 has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
