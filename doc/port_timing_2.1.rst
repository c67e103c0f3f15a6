.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      124.5       146.2
core_clk  SS      210.1       245.2
fab_clk   FF      54.9        64.8
fab_clk   SS      92.1        110.6
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      670.2           210.1           21.9              50.1
``sd_`` inputs    core_clk  FF      571.2           124.5           183.2             17.9
sd_ready          core_clk  SS      179.8           -210.1          156.2             167.0
sd_ready          core_clk  FF      278.8           -124.5          264.5             83.0
dec_ready         core_clk  SS      670.2           210.1           81.3              58.8
dec_ready         core_clk  FF      571.2           124.5           221.2             23.6
``dec_`` outputs  core_clk  SS      179.8           -210.1          140.5             104.6
``dec_`` outputs  core_clk  FF      278.8           -124.5          250.0             50.5
``ahb_`` inputs   fab_clk   SS      1360.6          92.1            404.6             43.8
``ahb_`` inputs   fab_clk   FF      1314.8          54.9            830.1             14.4
``ahb_`` outputs  fab_clk   SS      1139.4          -92.1           781.9             142.7
``ahb_`` outputs  fab_clk   FF      1185.2          -54.9           1008.1            63.4
================  ========  ======  ==============  ==============  ================  ===============
