[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned, a sequential transfer is served as a non-sequential one, and the only writable register has four bits at 1,024 tags"

# GOALS
# Aligned 64-byte reads at a 1 us round trip, counted as payload bytes released on rel_. Such a
# completion is 20 doublewords and a header starts only at doubleword 0 or 8, so the completion
# port takes two of them every three beats: 2 x 64 bytes in 3 x 0.941 ns, 45,340 MB/s. The tags
# (64.7 GB/s), the ring (64.2 GB/s) and the release (68.0 GB/s) allow more. The bound is 95% of
# the port's rate, rounded down.
[[goal]]
figure = "bench_short_read_mbps"
min = 43000

# OUTLINE
# crb1k's own floorplan area is 34,850.8 um2 (11,102.3 um2 of cells with scan flops and 23,748.5 um2 of
# macros). At 52% utilization with the height 1.5 times the width and a four-row margin, the die is
# 213.516 x 319.140 um, 68,141 um2. The band is the die at 53.5% to 50.5% utilization, 66,271 to 70,173 um2.
[[goal]]
figure = "die_area_um2"
min = 66200
max = 70200
