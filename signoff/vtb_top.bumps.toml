# Bump feed points of vtb_top

# Written by scripts/bump_sources.tcl from the top's power grid, three points on each M9
# strap under each 16 um bump; run it again whenever the floorplan or the grid changes.
[power]
sources.VDD = [
  ["M9", 46.964, 20.360],
  ["M9", 46.964, 26.360],
  ["M9", 46.964, 32.360],
  ["M9", 146.964, 20.360],
  ["M9", 146.964, 26.360],
  ["M9", 146.964, 32.360],
  ["M9", 246.964, 20.360],
  ["M9", 246.964, 26.360],
  ["M9", 246.964, 32.360],
  ["M9", 346.964, 20.360],
  ["M9", 346.964, 26.360],
  ["M9", 346.964, 32.360],
  ["M9", 446.964, 20.360],
  ["M9", 446.964, 26.360],
  ["M9", 446.964, 32.360],
  ["M9", 546.964, 20.360],
  ["M9", 546.964, 26.360],
  ["M9", 546.964, 32.360],
  ["M9", 646.964, 20.360],
  ["M9", 646.964, 26.360],
  ["M9", 646.964, 32.360],
  ["M9", 96.964, 70.360],
  ["M9", 96.964, 76.360],
  ["M9", 96.964, 82.360],
  ["M9", 196.964, 70.360],
  ["M9", 196.964, 76.360],
  ["M9", 196.964, 82.360],
  ["M9", 296.964, 70.360],
  ["M9", 296.964, 76.360],
  ["M9", 296.964, 82.360],
  ["M9", 396.964, 70.360],
  ["M9", 396.964, 76.360],
  ["M9", 396.964, 82.360],
  ["M9", 496.964, 70.360],
  ["M9", 496.964, 76.360],
  ["M9", 496.964, 82.360],
  ["M9", 596.964, 70.360],
  ["M9", 596.964, 76.360],
  ["M9", 596.964, 82.360],
  ["M9", 46.964, 120.360],
  ["M9", 46.964, 126.360],
  ["M9", 46.964, 132.360],
  ["M9", 146.964, 120.360],
  ["M9", 146.964, 126.360],
  ["M9", 146.964, 132.360],
  ["M9", 246.964, 120.360],
  ["M9", 246.964, 126.360],
  ["M9", 246.964, 132.360],
  ["M9", 346.964, 120.360],
  ["M9", 346.964, 126.360],
  ["M9", 346.964, 132.360],
  ["M9", 446.964, 120.360],
  ["M9", 446.964, 126.360],
  ["M9", 446.964, 132.360],
  ["M9", 546.964, 120.360],
  ["M9", 546.964, 126.360],
  ["M9", 546.964, 132.360],
  ["M9", 646.964, 120.360],
  ["M9", 646.964, 126.360],
  ["M9", 646.964, 132.360],
  ["M9", 96.964, 170.360],
  ["M9", 96.964, 176.360],
  ["M9", 96.964, 182.360],
  ["M9", 196.964, 170.360],
  ["M9", 196.964, 176.360],
  ["M9", 196.964, 182.360],
  ["M9", 296.964, 170.360],
  ["M9", 296.964, 176.360],
  ["M9", 296.964, 182.360],
  ["M9", 396.964, 170.360],
  ["M9", 396.964, 176.360],
  ["M9", 396.964, 182.360],
  ["M9", 496.964, 170.360],
  ["M9", 496.964, 176.360],
  ["M9", 496.964, 182.360],
  ["M9", 596.964, 170.360],
  ["M9", 596.964, 176.360],
  ["M9", 596.964, 182.360],
  ["M9", 46.964, 220.360],
  ["M9", 46.964, 226.360],
  ["M9", 46.964, 232.360],
  ["M9", 146.964, 220.360],
  ["M9", 146.964, 226.360],
  ["M9", 146.964, 232.360],
  ["M9", 246.964, 220.360],
  ["M9", 246.964, 226.360],
  ["M9", 246.964, 232.360],
  ["M9", 346.964, 220.360],
  ["M9", 346.964, 226.360],
  ["M9", 346.964, 232.360],
  ["M9", 446.964, 220.360],
  ["M9", 446.964, 226.360],
  ["M9", 446.964, 232.360],
  ["M9", 546.964, 220.360],
  ["M9", 546.964, 226.360],
  ["M9", 546.964, 232.360],
  ["M9", 646.964, 220.360],
  ["M9", 646.964, 226.360],
  ["M9", 646.964, 232.360]
]
sources.VSS = [
  ["M9", 93.964, 20.360],
  ["M9", 93.964, 26.360],
  ["M9", 93.964, 32.360],
  ["M9", 193.964, 20.360],
  ["M9", 193.964, 26.360],
  ["M9", 193.964, 32.360],
  ["M9", 293.964, 20.360],
  ["M9", 293.964, 26.360],
  ["M9", 293.964, 32.360],
  ["M9", 393.964, 20.360],
  ["M9", 393.964, 26.360],
  ["M9", 393.964, 32.360],
  ["M9", 493.964, 20.360],
  ["M9", 493.964, 26.360],
  ["M9", 493.964, 32.360],
  ["M9", 593.964, 20.360],
  ["M9", 593.964, 26.360],
  ["M9", 593.964, 32.360],
  ["M9", 43.964, 70.360],
  ["M9", 43.964, 76.360],
  ["M9", 43.964, 82.360],
  ["M9", 143.964, 70.360],
  ["M9", 143.964, 76.360],
  ["M9", 143.964, 82.360],
  ["M9", 243.964, 70.360],
  ["M9", 243.964, 76.360],
  ["M9", 243.964, 82.360],
  ["M9", 343.964, 70.360],
  ["M9", 343.964, 76.360],
  ["M9", 343.964, 82.360],
  ["M9", 443.964, 70.360],
  ["M9", 443.964, 76.360],
  ["M9", 443.964, 82.360],
  ["M9", 543.964, 70.360],
  ["M9", 543.964, 76.360],
  ["M9", 543.964, 82.360],
  ["M9", 643.964, 70.360],
  ["M9", 643.964, 76.360],
  ["M9", 643.964, 82.360],
  ["M9", 93.964, 120.360],
  ["M9", 93.964, 126.360],
  ["M9", 93.964, 132.360],
  ["M9", 193.964, 120.360],
  ["M9", 193.964, 126.360],
  ["M9", 193.964, 132.360],
  ["M9", 293.964, 120.360],
  ["M9", 293.964, 126.360],
  ["M9", 293.964, 132.360],
  ["M9", 393.964, 120.360],
  ["M9", 393.964, 126.360],
  ["M9", 393.964, 132.360],
  ["M9", 493.964, 120.360],
  ["M9", 493.964, 126.360],
  ["M9", 493.964, 132.360],
  ["M9", 593.964, 120.360],
  ["M9", 593.964, 126.360],
  ["M9", 593.964, 132.360],
  ["M9", 43.964, 170.360],
  ["M9", 43.964, 176.360],
  ["M9", 43.964, 182.360],
  ["M9", 143.964, 170.360],
  ["M9", 143.964, 176.360],
  ["M9", 143.964, 182.360],
  ["M9", 243.964, 170.360],
  ["M9", 243.964, 176.360],
  ["M9", 243.964, 182.360],
  ["M9", 343.964, 170.360],
  ["M9", 343.964, 176.360],
  ["M9", 343.964, 182.360],
  ["M9", 443.964, 170.360],
  ["M9", 443.964, 176.360],
  ["M9", 443.964, 182.360],
  ["M9", 543.964, 170.360],
  ["M9", 543.964, 176.360],
  ["M9", 543.964, 182.360],
  ["M9", 643.964, 170.360],
  ["M9", 643.964, 176.360],
  ["M9", 643.964, 182.360],
  ["M9", 93.964, 220.360],
  ["M9", 93.964, 226.360],
  ["M9", 93.964, 232.360],
  ["M9", 193.964, 220.360],
  ["M9", 193.964, 226.360],
  ["M9", 193.964, 232.360],
  ["M9", 293.964, 220.360],
  ["M9", 293.964, 226.360],
  ["M9", 293.964, 232.360],
  ["M9", 393.964, 220.360],
  ["M9", 393.964, 226.360],
  ["M9", 393.964, 232.360],
  ["M9", 493.964, 220.360],
  ["M9", 493.964, 226.360],
  ["M9", 493.964, 232.360],
  ["M9", 593.964, 220.360],
  ["M9", 593.964, 226.360],
  ["M9", 593.964, 232.360]
]
