eco        cells  96784  flops 21961  buffers 23546  slvt  17.4%  area  69932.6 um2  utilization  84.5%  runtime   79.9 s
router violations 0
ss         setup wns      2.9 ps  tns        0.0 ps   hold wns     20.7 ps  tns        0.0 ps
ss_shift   setup wns   3068.5 ps  tns        0.0 ps   hold wns     20.7 ps  tns        0.0 ps
electrical slew 100.5 %  cap  31.3 %  of the limits, func and shift, scan_en free
