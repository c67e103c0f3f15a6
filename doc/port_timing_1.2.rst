.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      119.0       138.0
core_clk  SS      197.6       234.6
fab_clk   FF      54.6        64.3
fab_clk   SS      91.3        109.4
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      659.6           197.6           108.9             19.8
``sd_`` inputs    core_clk  FF      563.0           119.0           287.0             4.2
sd_ready          core_clk  SS      190.4           -197.6          257.8             174.2
sd_ready          core_clk  FF      287.0           -119.0          368.7             81.2
dec_ready         core_clk  SS      659.6           197.6           125.7             61.4
dec_ready         core_clk  FF      563.0           119.0           290.3             30.0
``dec_`` outputs  core_clk  SS      190.4           -197.6          209.1             164.7
``dec_`` outputs  core_clk  FF      287.0           -119.0          362.3             73.2
``ahb_`` inputs   fab_clk   SS      1359.4          91.3            398.1             37.5
``ahb_`` inputs   fab_clk   FF      1314.3          54.6            819.6             14.0
``ahb_`` outputs  fab_clk   SS      1140.6          -91.3           859.7             139.3
``ahb_`` outputs  fab_clk   FF      1185.7          -54.6           1044.6            61.7
================  ========  ======  ==============  ==============  ================  ===============
