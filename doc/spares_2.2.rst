.. generated from the final layout by make spare-check with SPARE_TABLE set (scripts/spare_check.tcl)

==================  ======  =======  =======  =====  =====
island              domain  x_um     y_um     gates  flops
==================  ======  =======  =======  =====  =====
spare_core_x01_y11  core    12.798   143.640  10     2
spare_core_x02_y04  core    27.918   50.625   10     2
spare_core_x02_y06  core    27.486   78.705   10     2
spare_core_x02_y08  core    27.108   106.785  10     2
spare_core_x03_y11  core    36.936   143.775  10     2
spare_core_x05_y01  core    61.209   14.175   10     2
spare_core_x05_y03  core    60.615   40.230   10     2
spare_core_x05_y09  core    61.236   117.720  10     2
spare_core_x05_y11  core    61.155   143.910  10     2
spare_core_x07_y01  core    85.482   14.175   10     2
spare_core_x07_y03  core    85.428   40.365   10     2
spare_core_x07_y06  core    81.540   78.705   10     2
spare_core_x07_y09  core    85.482   117.855  10     2
spare_core_x07_y11  core    85.347   143.775  10     2
spare_core_x08_y04  core    97.443   53.190   10     2
spare_core_x08_y08  core    97.470   105.030  10     2
spare_core_x09_y01  core    109.620  14.175   10     2
spare_core_x09_y03  core    108.108  40.095   10     2
spare_core_x09_y09  core    109.674  117.990  10     2
spare_core_x09_y11  core    109.701  143.910  10     2
spare_core_x10_y06  core    119.070  78.705   10     2
spare_core_x10_y08  core    121.824  104.895  10     2
spare_core_x11_y01  core    133.974  14.310   10     2
spare_core_x11_y03  core    133.839  40.095   10     2
spare_core_x11_y04  core    133.947  52.920   10     2
spare_core_x11_y09  core    133.947  117.855  10     2
spare_core_x11_y11  core    133.947  143.775  10     2
spare_core_x13_y01  core    158.355  14.175   10     2
spare_core_x13_y03  core    158.193  40.365   10     2
spare_core_x13_y06  core    156.168  78.840   10     2
spare_core_x13_y09  core    158.166  117.990  10     2
spare_core_x13_y11  core    158.112  143.910  10     2
spare_core_x14_y04  core    170.343  53.055   10     2
spare_core_x14_y08  core    170.316  104.760  10     2
spare_core_x15_y01  core    182.061  14.040   10     2
spare_core_x15_y03  core    182.439  40.095   10     2
spare_core_x15_y09  core    182.385  117.855  10     2
spare_core_x15_y11  core    182.196  143.910  10     2
spare_core_x16_y06  core    193.320  78.705   10     2
spare_core_x16_y07  core    194.481  91.935   10     2
spare_core_x17_y01  core    206.496  14.040   10     2
spare_core_x17_y03  core    206.604  40.230   10     2
spare_core_x17_y04  core    206.550  53.055   10     2
spare_core_x17_y08  core    206.631  104.760  10     2
spare_core_x17_y09  core    206.712  117.990  10     2
spare_core_x17_y11  core    206.712  143.775  10     2
spare_fab_x09_y10   fab     109.701  130.815  10     2
spare_fab_x10_y09   fab     121.770  117.855  10     2
spare_fab_x10_y10   fab     121.959  130.815  10     2
spare_fab_x10_y11   fab     121.851  143.775  10     2
==================  ======  =======  =======  =====  =====
