# ----------------------------------------------------------------------------
# activity.mk : netlist activity runs in the simulator
# ----------------------------------------------------------------------------

# This file stands apart from tools.mk, which every synthesis stamp reads,
# so that a change here reruns no synthesis or layout.

# $(call simulate_activity,TOP,SOURCES,PLUSARGS,DIR,SAIF,SCOPE,FROM)
# A netlist run as simulate_netlist makes it, writing the SAIF of every net
# below SCOPE from time FROM (in ps) to the end of the run. Flip-flops start
# from a random state and other registers from zero, because a register that
# is never reset stays unknown from an unknown start and hides its toggles,
# such as those of a counter that runs freely in an idle block.
define simulate_activity
$(call simulate_netlist,$(1),$(2),,$(3),$(4)) -initreg random:1 --x-initial 0 \
  --activity $(5) --activity-scope $(6) --activity-from $(7)
endef
