.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      134.7       156.2
core_clk  SS      215.8       253.2
fab_clk   FF      53.7        63.4
fab_clk   SS      88.0        105.6
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      678.2           215.8           62.6              54.7
``sd_`` inputs    core_clk  FF      581.2           134.7           264.7             18.6
sd_ready          core_clk  SS      171.8           -215.8          213.4             209.4
sd_ready          core_clk  FF      268.8           -134.7          349.1             102.5
dec_ready         core_clk  SS      678.2           215.8           95.4              85.9
dec_ready         core_clk  FF      581.2           134.7           281.3             39.6
``dec_`` outputs  core_clk  SS      171.8           -215.8          186.4             152.1
``dec_`` outputs  core_clk  FF      268.8           -134.7          354.7             69.7
``ahb_`` inputs   fab_clk   SS      1355.6          88.0            398.5             37.4
``ahb_`` inputs   fab_clk   FF      1313.4          53.7            828.1             10.1
``ahb_`` outputs  fab_clk   SS      1144.4          -88.0           788.8             133.7
``ahb_`` outputs  fab_clk   FF      1186.6          -53.7           998.9             60.1
================  ========  ======  ==============  ==============  ================  ===============
