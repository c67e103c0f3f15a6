.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      127.6       148.6
core_clk  SS      213.3       251.1
fab_clk   FF      56.0        65.9
fab_clk   SS      94.3        112.6
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      676.1           213.3           54.2              45.0
``sd_`` inputs    core_clk  FF      573.6           127.6           251.9             13.3
sd_ready          core_clk  SS      173.9           -213.3          198.4             239.9
sd_ready          core_clk  FF      276.4           -127.6          331.2             117.7
dec_ready         core_clk  SS      676.1           213.3           111.2             53.5
dec_ready         core_clk  FF      573.6           127.6           290.8             21.8
``dec_`` outputs  core_clk  SS      173.9           -213.3          193.4             136.1
``dec_`` outputs  core_clk  FF      276.4           -127.6          340.8             60.4
``ahb_`` inputs   fab_clk   SS      1362.6          94.3            49.5              47.0
``ahb_`` inputs   fab_clk   FF      1315.9          56.0            627.6             20.7
``ahb_`` outputs  fab_clk   SS      1137.4          -94.3           677.9             142.5
``ahb_`` outputs  fab_clk   FF      1184.1          -56.0           965.0             62.8
================  ========  ======  ==============  ==============  ================  ===============
