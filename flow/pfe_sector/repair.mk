# Partition repair settings, given on the command line of the round's flow steps so that they
# reach no other level. The lists name what the sign-off of the database before the round found
# and repair does not reach; they are empty while repair covers every miss.
#
# With the spare clusters in the base (SPARES = 1), the round saw +11.8 ps on the worst path (the
# word index increment of the encode sequencer) and sign-off -1.9 ps, so the setup margin is then
# 25 ps; without them it is 10 ps, as below.
#
# Sign-off of the base database (partition run 04) missed setup by 25 ps on 72 endpoints behind
# the word queue's read pointer, and slew by 12 ps on two nets. Partition run 05's round ran with
# margins of 10 ps for setup and hold: both levels' settings were then exported to every make
# step, and the top's, read last, overrode these. Those values gave the signed-off partition, so
# they are the partition's own now.
SECTOR_REPAIR_SETTINGS := REPAIR_HOLD_CELL=BUFx2_ASAP7_75t_R 'REPAIR_HOLD_PINS=' 'REPAIR_REROUTE_NETS=' \
  REPAIR_SETUP_SLACK_MARGIN=$(if $(filter 1,$(SPARES)),25,10) REPAIR_HOLD_SLACK_MARGIN=10 REPAIR_PADDING_SITES=0 \
  REPAIR_CLOCK_SINK_UM=0 REPAIR_CLOCK_SINK_CELL=BUFx4_ASAP7_75t_L
