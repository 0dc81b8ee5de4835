# Top repair settings, given on the command line of the round's flow steps. The lists name what
# repair does not reach, and are empty while it covers every miss.
#
# Flat timing of the routed top (top run 05) missed setup at SS by 11 ps from scan_in ports into
# the partitions, and in top run 10, whose rounds had a setup margin of 10 ps, flat timing read
# npu_ready's paths 6.7 ps below sign-off's +10.4 ps, and with the RCS-gate partition 10.4 ps
# below (a miss under 0.1 ps): setup margin 20 ps. Hold at FF was +3.5 ps in the top's sign-off
# and +4.0 ps flat (top run 08); the hold margin of 10 ps that run 05's flat hold misses had
# called for put 229 hold buffers on run 08, so it is 5 ps.
#
# Run 07's round stopped at DRT-1231 on an egress capture flop's SI pin beside a new hold buffer,
# and again with every net within 1 um of a new cell rerouted: new cells keep one site apart.
#
# A register 93 um from its leaf buffer had a 69 ps clock edge at TT (top run 08, limit 60 ps):
# registers over 70 um from their leaf buffer move to the nearest leaf of the same tree, or get a
# clock buffer of their own where no leaf lies within that distance.
# The project's constraints are read again on the extracted parasitics, so that the port budgets
# count from the pin that sign-off finds nearest the mean arrival (top run 08: the flow's SDC
# named another one, and the round saw npu_ready's paths 6 ps better than sign-off did).
#
# Slew repair in a round keeps off the nets on paths with less than 40 ps of setup slack (the
# 20 ps margin and one routed slew buffer's cost on end-to-end run 03), unless a pin reaches the
# cells' max_transition of 320 ps; setup repair only sizes and swaps, so that no move makes a
# net that the round can judge only without wire.
TOP_REPAIR_SETTINGS := 'REPAIR_SDC_FILES=$(CURDIR)/constraints/kilifi_pfe/flow.sdc $(CURDIR)/constraints/kilifi_pfe/scan.sdc' \
  REPAIR_DESIGN_HOLD_SLACK=40 REPAIR_DESIGN_HOLD_SLEW=320 REPAIR_SETUP_MOVES=vt_swap,sizeup,swap \
  REPAIR_HOLD_CELL=BUFx2_ASAP7_75t_R 'REPAIR_HOLD_PINS=' 'REPAIR_REROUTE_NETS=' \
  REPAIR_SETUP_SLACK_MARGIN=20 REPAIR_HOLD_SLACK_MARGIN=5 REPAIR_PADDING_SITES=1 \
  REPAIR_CLOCK_SINK_UM=70 REPAIR_CLOCK_SINK_CELL=BUFx4_ASAP7_75t_L
