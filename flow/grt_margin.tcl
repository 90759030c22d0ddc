# Setup margin of the global-route stage's timing repair
#
# The routed and extracted wires are slower than the global-route estimate
# that this repair works on: in release 1.6 (rel20b) the stage ended at
# +0.07 ps at SS and the routed database read -16.0 ps before the ECO stage's
# flavour swaps, and in rel21c -72.2 ps against -93.0 ps. The repair
# therefore works to 10 ps of setup slack, so that most of that loss is
# covered before routing and the ECO stage's swaps mend the rest. The
# tree stage's repair keeps the flow's default margin.
set ::env(SETUP_SLACK_MARGIN) 10
puts "Global-route timing repair works to $::env(SETUP_SLACK_MARGIN) ps of setup slack"
