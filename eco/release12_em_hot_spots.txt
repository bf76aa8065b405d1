# Written by scripts/em_hot_spots.py from build/pcl/checks/em/em_report.txt of release 1.2 (ratio 0.95 and over); do not edit
0.997 Via4 VDD 2186.08 45.98
0.995 Metal1 VDD 1250.38 1746.36
0.985 Metal1 VDD 294.91 1791.72
0.977 Metal1 VDD 1812.15 30.24
0.956 Via4 VDD 2666.08 1724.65
0.952 Metal1 VDD 1778.11 45.36
