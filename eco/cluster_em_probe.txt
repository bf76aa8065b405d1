# Written by scripts/em_probe; do not edit. VDD array Metal4-Metal5 at [2179.58, 44.58, 2192.58, 47.39]: 0.9328 mA with no probe, 0.3 mW a probe, on build/pcl/final.def
# x_um y_um rise_pct_per_mw
1540.0 20.0 0.2709
1620.0 20.0 0.2637
1620.0 500.0 0.3934
1700.0 500.0 0.4331
1780.0 500.0 0.4513
1860.0 340.0 0.4663
1860.0 420.0 0.6311
1860.0 500.0 0.5525
1860.0 580.0 0.6461
1860.0 660.0 0.6354
1940.0 260.0 0.4553
1940.0 340.0 0.5167
1940.0 420.0 0.6461
1940.0 500.0 0.6497
1940.0 580.0 0.6497
1940.0 660.0 0.6461
1940.0 740.0 0.6461
1940.0 820.0 0.6311
1940.0 900.0 0.4628
2020.0 340.0 0.6346
2020.0 420.0 0.6536
2020.0 500.0 0.6611
2020.0 820.0 0.6354
2020.0 900.0 0.4738
2100.0 900.0 0.5525
2180.0 820.0 0.6497
2180.0 900.0 0.6346
2260.0 260.0 0.4478
2260.0 340.0 0.7222
2260.0 420.0 0.8312
2260.0 500.0 0.9245
2260.0 580.0 0.9355
2260.0 660.0 0.9245
2260.0 740.0 0.8308
2260.0 820.0 0.7186
2260.0 900.0 0.5525
2260.0 980.0 0.4628
2340.0 820.0 0.4553
2340.0 900.0 0.4513
2420.0 820.0 0.3974
2420.0 900.0 0.3970
2500.0 820.0 0.3788
2500.0 900.0 0.3788
2580.0 820.0 0.3573
2580.0 900.0 0.3573
2660.0 820.0 0.2744
2660.0 900.0 0.2780
2740.0 340.0 0.2244
2740.0 420.0 0.2637
2740.0 500.0 0.2637
2740.0 580.0 0.2637
2740.0 660.0 0.2637
2740.0 740.0 0.2673
2740.0 820.0 0.2709
2740.0 900.0 0.2709
2740.0 980.0 0.2709
2820.0 820.0 0.2709
2820.0 900.0 0.2709
2900.0 900.0 0.2709
