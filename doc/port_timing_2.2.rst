.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      127.4       149.4
core_clk  SS      204.8       244.5
fab_clk   FF      55.3        65.1
fab_clk   SS      92.8        111.2
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      669.5           204.8           13.7              37.1
``sd_`` inputs    core_clk  FF      574.4           127.4           182.0             10.9
sd_ready          core_clk  SS      180.5           -204.8          158.1             147.0
sd_ready          core_clk  FF      275.6           -127.4          262.4             77.9
dec_ready         core_clk  SS      669.5           204.8           86.6              56.5
dec_ready         core_clk  FF      574.4           127.4           214.3             26.2
``dec_`` outputs  core_clk  SS      180.5           -204.8          155.2             106.8
``dec_`` outputs  core_clk  FF      275.6           -127.4          261.4             48.2
``ahb_`` inputs   fab_clk   SS      1361.2          92.8            409.8             28.2
``ahb_`` inputs   fab_clk   FF      1315.1          55.3            828.5             7.5
``ahb_`` outputs  fab_clk   SS      1138.8          -92.8           707.0             142.8
``ahb_`` outputs  fab_clk   FF      1184.9          -55.3           975.0             63.6
================  ========  ======  ==============  ==============  ================  ===============
