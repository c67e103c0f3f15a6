.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      126.3       147.8
core_clk  SS      212.9       248.5
fab_clk   FF      56.2        66.1
fab_clk   SS      95.1        113.4
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      673.5           212.9           50.5              46.2
``sd_`` inputs    core_clk  FF      572.8           126.3           249.6             13.0
sd_ready          core_clk  SS      176.5           -212.9          197.2             243.5
sd_ready          core_clk  FF      277.2           -126.3          332.3             120.2
dec_ready         core_clk  SS      673.5           212.9           109.0             56.1
dec_ready         core_clk  FF      572.8           126.3           289.1             22.5
``dec_`` outputs  core_clk  SS      176.5           -212.9          183.8             139.4
``dec_`` outputs  core_clk  FF      277.2           -126.3          337.1             62.6
``ahb_`` inputs   fab_clk   SS      1363.4          95.1            11.4              47.5
``ahb_`` inputs   fab_clk   FF      1316.1          56.2            610.2             21.3
``ahb_`` outputs  fab_clk   SS      1136.6          -95.1           654.7             145.3
``ahb_`` outputs  fab_clk   FF      1183.9          -56.2           955.3             63.9
================  ========  ======  ==============  ==============  ================  ===============
