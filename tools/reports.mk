# CLOCK TREE AIM
# The layout tool's lines that give a tree's leaf slew aim and where it came from, its leaf buffers and its
# latency, skew and largest register slew, which make cts-aim prints from its log. They stand apart from
# tools.mk, which every layout stage's inputs hold.
CTS_AIM_LINES = LPN-0154\|CTS-0100\|CTS-0901
