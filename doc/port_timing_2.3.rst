.. generated from the final layout by make timing-table (scripts/port_timing.py)

========  ======  ==========  =========
Clock     Corner  Early (ps)  Late (ps)
========  ======  ==========  =========
core_clk  FF      124.1       143.8
core_clk  SS      206.5       246.0
fab_clk   FF      53.8        63.6
fab_clk   SS      90.6        108.8
========  ======  ==========  =========

================  ========  ======  ==============  ==============  ================  ===============
Ports             Clock     Corner  Max delay (ps)  Min delay (ps)  Setup slack (ps)  Hold slack (ps)
================  ========  ======  ==============  ==============  ================  ===============
``sd_`` inputs    core_clk  SS      671.0           206.5           5.2               60.9
``sd_`` inputs    core_clk  FF      568.8           124.1           179.5             21.8
sd_ready          core_clk  SS      179.0           -206.5          150.2             172.5
sd_ready          core_clk  FF      281.2           -124.1          261.0             85.0
dec_ready         core_clk  SS      671.0           206.5           76.3              52.1
dec_ready         core_clk  FF      568.8           124.1           222.9             25.5
``dec_`` outputs  core_clk  SS      179.0           -206.5          156.0             105.6
``dec_`` outputs  core_clk  FF      281.2           -124.1          259.6             46.1
``ahb_`` inputs   fab_clk   SS      1358.8          90.6            377.7             46.8
``ahb_`` inputs   fab_clk   FF      1313.6          53.8            807.5             17.0
``ahb_`` outputs  fab_clk   SS      1141.2          -90.6           864.9             143.9
``ahb_`` outputs  fab_clk   FF      1186.4          -53.8           1050.3            64.2
================  ========  ======  ==============  ==============  ================  ===============
