# Bump feed points of vtb_top

# Written by scripts/bump_sources.tcl from the top's power grid, three points on each M9
# strap under each 16 um bump; run it again whenever the floorplan or the grid changes.
[power]
sources.VDD = [
  ["M9", 40.052, 43.200],
  ["M9", 40.052, 49.200],
  ["M9", 40.052, 55.200],
  ["M9", 140.052, 43.200],
  ["M9", 140.052, 49.200],
  ["M9", 140.052, 55.200],
  ["M9", 240.052, 43.200],
  ["M9", 240.052, 49.200],
  ["M9", 240.052, 55.200],
  ["M9", 340.052, 43.200],
  ["M9", 340.052, 49.200],
  ["M9", 340.052, 55.200],
  ["M9", 440.052, 43.200],
  ["M9", 440.052, 49.200],
  ["M9", 440.052, 55.200],
  ["M9", 540.052, 43.200],
  ["M9", 540.052, 49.200],
  ["M9", 540.052, 55.200],
  ["M9", 640.052, 43.200],
  ["M9", 640.052, 49.200],
  ["M9", 640.052, 55.200],
  ["M9", 90.052, 93.200],
  ["M9", 90.052, 99.200],
  ["M9", 90.052, 105.200],
  ["M9", 190.052, 93.200],
  ["M9", 190.052, 99.200],
  ["M9", 190.052, 105.200],
  ["M9", 290.052, 93.200],
  ["M9", 290.052, 99.200],
  ["M9", 290.052, 105.200],
  ["M9", 390.052, 93.200],
  ["M9", 390.052, 99.200],
  ["M9", 390.052, 105.200],
  ["M9", 490.052, 93.200],
  ["M9", 490.052, 99.200],
  ["M9", 490.052, 105.200],
  ["M9", 590.052, 93.200],
  ["M9", 590.052, 99.200],
  ["M9", 590.052, 105.200],
  ["M9", 40.052, 143.200],
  ["M9", 40.052, 149.200],
  ["M9", 40.052, 155.200],
  ["M9", 140.052, 143.200],
  ["M9", 140.052, 149.200],
  ["M9", 140.052, 155.200],
  ["M9", 240.052, 143.200],
  ["M9", 240.052, 149.200],
  ["M9", 240.052, 155.200],
  ["M9", 340.052, 143.200],
  ["M9", 340.052, 149.200],
  ["M9", 340.052, 155.200],
  ["M9", 440.052, 143.200],
  ["M9", 440.052, 149.200],
  ["M9", 440.052, 155.200],
  ["M9", 540.052, 143.200],
  ["M9", 540.052, 149.200],
  ["M9", 540.052, 155.200],
  ["M9", 640.052, 143.200],
  ["M9", 640.052, 149.200],
  ["M9", 640.052, 155.200],
  ["M9", 90.052, 193.200],
  ["M9", 90.052, 199.200],
  ["M9", 90.052, 205.200],
  ["M9", 190.052, 193.200],
  ["M9", 190.052, 199.200],
  ["M9", 190.052, 205.200],
  ["M9", 290.052, 193.200],
  ["M9", 290.052, 199.200],
  ["M9", 290.052, 205.200],
  ["M9", 390.052, 193.200],
  ["M9", 390.052, 199.200],
  ["M9", 390.052, 205.200],
  ["M9", 490.052, 193.200],
  ["M9", 490.052, 199.200],
  ["M9", 490.052, 205.200],
  ["M9", 590.052, 193.200],
  ["M9", 590.052, 199.200],
  ["M9", 590.052, 205.200]
]
sources.VSS = [
  ["M9", 87.052, 43.200],
  ["M9", 87.052, 49.200],
  ["M9", 87.052, 55.200],
  ["M9", 187.052, 43.200],
  ["M9", 187.052, 49.200],
  ["M9", 187.052, 55.200],
  ["M9", 287.052, 43.200],
  ["M9", 287.052, 49.200],
  ["M9", 287.052, 55.200],
  ["M9", 387.052, 43.200],
  ["M9", 387.052, 49.200],
  ["M9", 387.052, 55.200],
  ["M9", 487.052, 43.200],
  ["M9", 487.052, 49.200],
  ["M9", 487.052, 55.200],
  ["M9", 587.052, 43.200],
  ["M9", 587.052, 49.200],
  ["M9", 587.052, 55.200],
  ["M9", 37.052, 93.200],
  ["M9", 37.052, 99.200],
  ["M9", 37.052, 105.200],
  ["M9", 137.052, 93.200],
  ["M9", 137.052, 99.200],
  ["M9", 137.052, 105.200],
  ["M9", 237.052, 93.200],
  ["M9", 237.052, 99.200],
  ["M9", 237.052, 105.200],
  ["M9", 337.052, 93.200],
  ["M9", 337.052, 99.200],
  ["M9", 337.052, 105.200],
  ["M9", 437.052, 93.200],
  ["M9", 437.052, 99.200],
  ["M9", 437.052, 105.200],
  ["M9", 537.052, 93.200],
  ["M9", 537.052, 99.200],
  ["M9", 537.052, 105.200],
  ["M9", 637.052, 93.200],
  ["M9", 637.052, 99.200],
  ["M9", 637.052, 105.200],
  ["M9", 87.052, 143.200],
  ["M9", 87.052, 149.200],
  ["M9", 87.052, 155.200],
  ["M9", 187.052, 143.200],
  ["M9", 187.052, 149.200],
  ["M9", 187.052, 155.200],
  ["M9", 287.052, 143.200],
  ["M9", 287.052, 149.200],
  ["M9", 287.052, 155.200],
  ["M9", 387.052, 143.200],
  ["M9", 387.052, 149.200],
  ["M9", 387.052, 155.200],
  ["M9", 487.052, 143.200],
  ["M9", 487.052, 149.200],
  ["M9", 487.052, 155.200],
  ["M9", 587.052, 143.200],
  ["M9", 587.052, 149.200],
  ["M9", 587.052, 155.200],
  ["M9", 37.052, 193.200],
  ["M9", 37.052, 199.200],
  ["M9", 37.052, 205.200],
  ["M9", 137.052, 193.200],
  ["M9", 137.052, 199.200],
  ["M9", 137.052, 205.200],
  ["M9", 237.052, 193.200],
  ["M9", 237.052, 199.200],
  ["M9", 237.052, 205.200],
  ["M9", 337.052, 193.200],
  ["M9", 337.052, 199.200],
  ["M9", 337.052, 205.200],
  ["M9", 437.052, 193.200],
  ["M9", 437.052, 199.200],
  ["M9", 437.052, 205.200],
  ["M9", 537.052, 193.200],
  ["M9", 537.052, 199.200],
  ["M9", 537.052, 205.200],
  ["M9", 637.052, 193.200],
  ["M9", 637.052, 199.200],
  ["M9", 637.052, 205.200]
]
