# Written by scripts/frozen_except.py from build/eco1/layout/reports/eco1_changes.txt; do not edit
# 0 start cells removed and 0 moved
[frozen]
except = [
]
