# Bump feed points of vtb_top

# Written by scripts/bump_sources.tcl from the top's power grid, three points on each M9
# strap under each 16 um bump; run it again whenever the floorplan or the grid changes.
[power]
sources.VDD = [
  ["M9", 28.214, 20.360],
  ["M9", 28.214, 26.360],
  ["M9", 28.214, 32.360],
  ["M9", 21.964, 20.360],
  ["M9", 21.964, 26.360],
  ["M9", 21.964, 32.360],
  ["M9", 15.714, 20.360],
  ["M9", 15.714, 26.360],
  ["M9", 15.714, 32.360],
  ["M9", 128.214, 20.360],
  ["M9", 128.214, 26.360],
  ["M9", 128.214, 32.360],
  ["M9", 121.964, 20.360],
  ["M9", 121.964, 26.360],
  ["M9", 121.964, 32.360],
  ["M9", 115.714, 20.360],
  ["M9", 115.714, 26.360],
  ["M9", 115.714, 32.360],
  ["M9", 228.214, 20.360],
  ["M9", 228.214, 26.360],
  ["M9", 228.214, 32.360],
  ["M9", 221.964, 20.360],
  ["M9", 221.964, 26.360],
  ["M9", 221.964, 32.360],
  ["M9", 215.714, 20.360],
  ["M9", 215.714, 26.360],
  ["M9", 215.714, 32.360],
  ["M9", 328.214, 20.360],
  ["M9", 328.214, 26.360],
  ["M9", 328.214, 32.360],
  ["M9", 321.964, 20.360],
  ["M9", 321.964, 26.360],
  ["M9", 321.964, 32.360],
  ["M9", 315.714, 20.360],
  ["M9", 315.714, 26.360],
  ["M9", 315.714, 32.360],
  ["M9", 428.214, 20.360],
  ["M9", 428.214, 26.360],
  ["M9", 428.214, 32.360],
  ["M9", 421.964, 20.360],
  ["M9", 421.964, 26.360],
  ["M9", 421.964, 32.360],
  ["M9", 415.714, 20.360],
  ["M9", 415.714, 26.360],
  ["M9", 415.714, 32.360],
  ["M9", 528.214, 20.360],
  ["M9", 528.214, 26.360],
  ["M9", 528.214, 32.360],
  ["M9", 521.964, 20.360],
  ["M9", 521.964, 26.360],
  ["M9", 521.964, 32.360],
  ["M9", 515.714, 20.360],
  ["M9", 515.714, 26.360],
  ["M9", 515.714, 32.360],
  ["M9", 628.214, 20.360],
  ["M9", 628.214, 26.360],
  ["M9", 628.214, 32.360],
  ["M9", 621.964, 20.360],
  ["M9", 621.964, 26.360],
  ["M9", 621.964, 32.360],
  ["M9", 615.714, 20.360],
  ["M9", 615.714, 26.360],
  ["M9", 615.714, 32.360],
  ["M9", 78.214, 70.360],
  ["M9", 78.214, 76.360],
  ["M9", 78.214, 82.360],
  ["M9", 71.964, 70.360],
  ["M9", 71.964, 76.360],
  ["M9", 71.964, 82.360],
  ["M9", 65.714, 70.360],
  ["M9", 65.714, 76.360],
  ["M9", 65.714, 82.360],
  ["M9", 178.214, 70.360],
  ["M9", 178.214, 76.360],
  ["M9", 178.214, 82.360],
  ["M9", 171.964, 70.360],
  ["M9", 171.964, 76.360],
  ["M9", 171.964, 82.360],
  ["M9", 165.714, 70.360],
  ["M9", 165.714, 76.360],
  ["M9", 165.714, 82.360],
  ["M9", 278.214, 70.360],
  ["M9", 278.214, 76.360],
  ["M9", 278.214, 82.360],
  ["M9", 271.964, 70.360],
  ["M9", 271.964, 76.360],
  ["M9", 271.964, 82.360],
  ["M9", 265.714, 70.360],
  ["M9", 265.714, 76.360],
  ["M9", 265.714, 82.360],
  ["M9", 378.214, 70.360],
  ["M9", 378.214, 76.360],
  ["M9", 378.214, 82.360],
  ["M9", 371.964, 70.360],
  ["M9", 371.964, 76.360],
  ["M9", 371.964, 82.360],
  ["M9", 365.714, 70.360],
  ["M9", 365.714, 76.360],
  ["M9", 365.714, 82.360],
  ["M9", 478.214, 70.360],
  ["M9", 478.214, 76.360],
  ["M9", 478.214, 82.360],
  ["M9", 471.964, 70.360],
  ["M9", 471.964, 76.360],
  ["M9", 471.964, 82.360],
  ["M9", 465.714, 70.360],
  ["M9", 465.714, 76.360],
  ["M9", 465.714, 82.360],
  ["M9", 578.214, 70.360],
  ["M9", 578.214, 76.360],
  ["M9", 578.214, 82.360],
  ["M9", 571.964, 70.360],
  ["M9", 571.964, 76.360],
  ["M9", 571.964, 82.360],
  ["M9", 565.714, 70.360],
  ["M9", 565.714, 76.360],
  ["M9", 565.714, 82.360],
  ["M9", 678.214, 70.360],
  ["M9", 678.214, 76.360],
  ["M9", 678.214, 82.360],
  ["M9", 671.964, 70.360],
  ["M9", 671.964, 76.360],
  ["M9", 671.964, 82.360],
  ["M9", 665.714, 70.360],
  ["M9", 665.714, 76.360],
  ["M9", 665.714, 82.360],
  ["M9", 28.214, 120.360],
  ["M9", 28.214, 126.360],
  ["M9", 28.214, 132.360],
  ["M9", 21.964, 120.360],
  ["M9", 21.964, 126.360],
  ["M9", 21.964, 132.360],
  ["M9", 15.714, 120.360],
  ["M9", 15.714, 126.360],
  ["M9", 15.714, 132.360],
  ["M9", 128.214, 120.360],
  ["M9", 128.214, 126.360],
  ["M9", 128.214, 132.360],
  ["M9", 121.964, 120.360],
  ["M9", 121.964, 126.360],
  ["M9", 121.964, 132.360],
  ["M9", 115.714, 120.360],
  ["M9", 115.714, 126.360],
  ["M9", 115.714, 132.360],
  ["M9", 228.214, 120.360],
  ["M9", 228.214, 126.360],
  ["M9", 228.214, 132.360],
  ["M9", 221.964, 120.360],
  ["M9", 221.964, 126.360],
  ["M9", 221.964, 132.360],
  ["M9", 215.714, 120.360],
  ["M9", 215.714, 126.360],
  ["M9", 215.714, 132.360],
  ["M9", 328.214, 120.360],
  ["M9", 328.214, 126.360],
  ["M9", 328.214, 132.360],
  ["M9", 321.964, 120.360],
  ["M9", 321.964, 126.360],
  ["M9", 321.964, 132.360],
  ["M9", 315.714, 120.360],
  ["M9", 315.714, 126.360],
  ["M9", 315.714, 132.360],
  ["M9", 428.214, 120.360],
  ["M9", 428.214, 126.360],
  ["M9", 428.214, 132.360],
  ["M9", 421.964, 120.360],
  ["M9", 421.964, 126.360],
  ["M9", 421.964, 132.360],
  ["M9", 415.714, 120.360],
  ["M9", 415.714, 126.360],
  ["M9", 415.714, 132.360],
  ["M9", 528.214, 120.360],
  ["M9", 528.214, 126.360],
  ["M9", 528.214, 132.360],
  ["M9", 521.964, 120.360],
  ["M9", 521.964, 126.360],
  ["M9", 521.964, 132.360],
  ["M9", 515.714, 120.360],
  ["M9", 515.714, 126.360],
  ["M9", 515.714, 132.360],
  ["M9", 628.214, 120.360],
  ["M9", 628.214, 126.360],
  ["M9", 628.214, 132.360],
  ["M9", 621.964, 120.360],
  ["M9", 621.964, 126.360],
  ["M9", 621.964, 132.360],
  ["M9", 615.714, 120.360],
  ["M9", 615.714, 126.360],
  ["M9", 615.714, 132.360],
  ["M9", 78.214, 170.360],
  ["M9", 78.214, 176.360],
  ["M9", 78.214, 182.360],
  ["M9", 71.964, 170.360],
  ["M9", 71.964, 176.360],
  ["M9", 71.964, 182.360],
  ["M9", 65.714, 170.360],
  ["M9", 65.714, 176.360],
  ["M9", 65.714, 182.360],
  ["M9", 178.214, 170.360],
  ["M9", 178.214, 176.360],
  ["M9", 178.214, 182.360],
  ["M9", 171.964, 170.360],
  ["M9", 171.964, 176.360],
  ["M9", 171.964, 182.360],
  ["M9", 165.714, 170.360],
  ["M9", 165.714, 176.360],
  ["M9", 165.714, 182.360],
  ["M9", 278.214, 170.360],
  ["M9", 278.214, 176.360],
  ["M9", 278.214, 182.360],
  ["M9", 271.964, 170.360],
  ["M9", 271.964, 176.360],
  ["M9", 271.964, 182.360],
  ["M9", 265.714, 170.360],
  ["M9", 265.714, 176.360],
  ["M9", 265.714, 182.360],
  ["M9", 378.214, 170.360],
  ["M9", 378.214, 176.360],
  ["M9", 378.214, 182.360],
  ["M9", 371.964, 170.360],
  ["M9", 371.964, 176.360],
  ["M9", 371.964, 182.360],
  ["M9", 365.714, 170.360],
  ["M9", 365.714, 176.360],
  ["M9", 365.714, 182.360],
  ["M9", 478.214, 170.360],
  ["M9", 478.214, 176.360],
  ["M9", 478.214, 182.360],
  ["M9", 471.964, 170.360],
  ["M9", 471.964, 176.360],
  ["M9", 471.964, 182.360],
  ["M9", 465.714, 170.360],
  ["M9", 465.714, 176.360],
  ["M9", 465.714, 182.360],
  ["M9", 578.214, 170.360],
  ["M9", 578.214, 176.360],
  ["M9", 578.214, 182.360],
  ["M9", 571.964, 170.360],
  ["M9", 571.964, 176.360],
  ["M9", 571.964, 182.360],
  ["M9", 565.714, 170.360],
  ["M9", 565.714, 176.360],
  ["M9", 565.714, 182.360],
  ["M9", 678.214, 170.360],
  ["M9", 678.214, 176.360],
  ["M9", 678.214, 182.360],
  ["M9", 671.964, 170.360],
  ["M9", 671.964, 176.360],
  ["M9", 671.964, 182.360],
  ["M9", 665.714, 170.360],
  ["M9", 665.714, 176.360],
  ["M9", 665.714, 182.360],
  ["M9", 28.214, 220.360],
  ["M9", 28.214, 226.360],
  ["M9", 28.214, 232.360],
  ["M9", 21.964, 220.360],
  ["M9", 21.964, 226.360],
  ["M9", 21.964, 232.360],
  ["M9", 15.714, 220.360],
  ["M9", 15.714, 226.360],
  ["M9", 15.714, 232.360],
  ["M9", 128.214, 220.360],
  ["M9", 128.214, 226.360],
  ["M9", 128.214, 232.360],
  ["M9", 121.964, 220.360],
  ["M9", 121.964, 226.360],
  ["M9", 121.964, 232.360],
  ["M9", 115.714, 220.360],
  ["M9", 115.714, 226.360],
  ["M9", 115.714, 232.360],
  ["M9", 228.214, 220.360],
  ["M9", 228.214, 226.360],
  ["M9", 228.214, 232.360],
  ["M9", 221.964, 220.360],
  ["M9", 221.964, 226.360],
  ["M9", 221.964, 232.360],
  ["M9", 215.714, 220.360],
  ["M9", 215.714, 226.360],
  ["M9", 215.714, 232.360],
  ["M9", 328.214, 220.360],
  ["M9", 328.214, 226.360],
  ["M9", 328.214, 232.360],
  ["M9", 321.964, 220.360],
  ["M9", 321.964, 226.360],
  ["M9", 321.964, 232.360],
  ["M9", 315.714, 220.360],
  ["M9", 315.714, 226.360],
  ["M9", 315.714, 232.360],
  ["M9", 428.214, 220.360],
  ["M9", 428.214, 226.360],
  ["M9", 428.214, 232.360],
  ["M9", 421.964, 220.360],
  ["M9", 421.964, 226.360],
  ["M9", 421.964, 232.360],
  ["M9", 415.714, 220.360],
  ["M9", 415.714, 226.360],
  ["M9", 415.714, 232.360],
  ["M9", 528.214, 220.360],
  ["M9", 528.214, 226.360],
  ["M9", 528.214, 232.360],
  ["M9", 521.964, 220.360],
  ["M9", 521.964, 226.360],
  ["M9", 521.964, 232.360],
  ["M9", 515.714, 220.360],
  ["M9", 515.714, 226.360],
  ["M9", 515.714, 232.360],
  ["M9", 628.214, 220.360],
  ["M9", 628.214, 226.360],
  ["M9", 628.214, 232.360],
  ["M9", 621.964, 220.360],
  ["M9", 621.964, 226.360],
  ["M9", 621.964, 232.360],
  ["M9", 615.714, 220.360],
  ["M9", 615.714, 226.360],
  ["M9", 615.714, 232.360]
]
sources.VSS = [
  ["M9", 75.214, 20.360],
  ["M9", 75.214, 26.360],
  ["M9", 75.214, 32.360],
  ["M9", 68.964, 20.360],
  ["M9", 68.964, 26.360],
  ["M9", 68.964, 32.360],
  ["M9", 62.714, 20.360],
  ["M9", 62.714, 26.360],
  ["M9", 62.714, 32.360],
  ["M9", 175.214, 20.360],
  ["M9", 175.214, 26.360],
  ["M9", 175.214, 32.360],
  ["M9", 168.964, 20.360],
  ["M9", 168.964, 26.360],
  ["M9", 168.964, 32.360],
  ["M9", 162.714, 20.360],
  ["M9", 162.714, 26.360],
  ["M9", 162.714, 32.360],
  ["M9", 275.214, 20.360],
  ["M9", 275.214, 26.360],
  ["M9", 275.214, 32.360],
  ["M9", 268.964, 20.360],
  ["M9", 268.964, 26.360],
  ["M9", 268.964, 32.360],
  ["M9", 262.714, 20.360],
  ["M9", 262.714, 26.360],
  ["M9", 262.714, 32.360],
  ["M9", 375.214, 20.360],
  ["M9", 375.214, 26.360],
  ["M9", 375.214, 32.360],
  ["M9", 368.964, 20.360],
  ["M9", 368.964, 26.360],
  ["M9", 368.964, 32.360],
  ["M9", 362.714, 20.360],
  ["M9", 362.714, 26.360],
  ["M9", 362.714, 32.360],
  ["M9", 475.214, 20.360],
  ["M9", 475.214, 26.360],
  ["M9", 475.214, 32.360],
  ["M9", 468.964, 20.360],
  ["M9", 468.964, 26.360],
  ["M9", 468.964, 32.360],
  ["M9", 462.714, 20.360],
  ["M9", 462.714, 26.360],
  ["M9", 462.714, 32.360],
  ["M9", 575.214, 20.360],
  ["M9", 575.214, 26.360],
  ["M9", 575.214, 32.360],
  ["M9", 568.964, 20.360],
  ["M9", 568.964, 26.360],
  ["M9", 568.964, 32.360],
  ["M9", 562.714, 20.360],
  ["M9", 562.714, 26.360],
  ["M9", 562.714, 32.360],
  ["M9", 675.214, 20.360],
  ["M9", 675.214, 26.360],
  ["M9", 675.214, 32.360],
  ["M9", 668.964, 20.360],
  ["M9", 668.964, 26.360],
  ["M9", 668.964, 32.360],
  ["M9", 662.714, 20.360],
  ["M9", 662.714, 26.360],
  ["M9", 662.714, 32.360],
  ["M9", 25.214, 70.360],
  ["M9", 25.214, 76.360],
  ["M9", 25.214, 82.360],
  ["M9", 18.964, 70.360],
  ["M9", 18.964, 76.360],
  ["M9", 18.964, 82.360],
  ["M9", 12.714, 70.360],
  ["M9", 12.714, 76.360],
  ["M9", 12.714, 82.360],
  ["M9", 125.214, 70.360],
  ["M9", 125.214, 76.360],
  ["M9", 125.214, 82.360],
  ["M9", 118.964, 70.360],
  ["M9", 118.964, 76.360],
  ["M9", 118.964, 82.360],
  ["M9", 112.714, 70.360],
  ["M9", 112.714, 76.360],
  ["M9", 112.714, 82.360],
  ["M9", 225.214, 70.360],
  ["M9", 225.214, 76.360],
  ["M9", 225.214, 82.360],
  ["M9", 218.964, 70.360],
  ["M9", 218.964, 76.360],
  ["M9", 218.964, 82.360],
  ["M9", 212.714, 70.360],
  ["M9", 212.714, 76.360],
  ["M9", 212.714, 82.360],
  ["M9", 325.214, 70.360],
  ["M9", 325.214, 76.360],
  ["M9", 325.214, 82.360],
  ["M9", 318.964, 70.360],
  ["M9", 318.964, 76.360],
  ["M9", 318.964, 82.360],
  ["M9", 312.714, 70.360],
  ["M9", 312.714, 76.360],
  ["M9", 312.714, 82.360],
  ["M9", 425.214, 70.360],
  ["M9", 425.214, 76.360],
  ["M9", 425.214, 82.360],
  ["M9", 418.964, 70.360],
  ["M9", 418.964, 76.360],
  ["M9", 418.964, 82.360],
  ["M9", 412.714, 70.360],
  ["M9", 412.714, 76.360],
  ["M9", 412.714, 82.360],
  ["M9", 525.214, 70.360],
  ["M9", 525.214, 76.360],
  ["M9", 525.214, 82.360],
  ["M9", 518.964, 70.360],
  ["M9", 518.964, 76.360],
  ["M9", 518.964, 82.360],
  ["M9", 512.714, 70.360],
  ["M9", 512.714, 76.360],
  ["M9", 512.714, 82.360],
  ["M9", 625.214, 70.360],
  ["M9", 625.214, 76.360],
  ["M9", 625.214, 82.360],
  ["M9", 618.964, 70.360],
  ["M9", 618.964, 76.360],
  ["M9", 618.964, 82.360],
  ["M9", 612.714, 70.360],
  ["M9", 612.714, 76.360],
  ["M9", 612.714, 82.360],
  ["M9", 75.214, 120.360],
  ["M9", 75.214, 126.360],
  ["M9", 75.214, 132.360],
  ["M9", 68.964, 120.360],
  ["M9", 68.964, 126.360],
  ["M9", 68.964, 132.360],
  ["M9", 62.714, 120.360],
  ["M9", 62.714, 126.360],
  ["M9", 62.714, 132.360],
  ["M9", 175.214, 120.360],
  ["M9", 175.214, 126.360],
  ["M9", 175.214, 132.360],
  ["M9", 168.964, 120.360],
  ["M9", 168.964, 126.360],
  ["M9", 168.964, 132.360],
  ["M9", 162.714, 120.360],
  ["M9", 162.714, 126.360],
  ["M9", 162.714, 132.360],
  ["M9", 275.214, 120.360],
  ["M9", 275.214, 126.360],
  ["M9", 275.214, 132.360],
  ["M9", 268.964, 120.360],
  ["M9", 268.964, 126.360],
  ["M9", 268.964, 132.360],
  ["M9", 262.714, 120.360],
  ["M9", 262.714, 126.360],
  ["M9", 262.714, 132.360],
  ["M9", 375.214, 120.360],
  ["M9", 375.214, 126.360],
  ["M9", 375.214, 132.360],
  ["M9", 368.964, 120.360],
  ["M9", 368.964, 126.360],
  ["M9", 368.964, 132.360],
  ["M9", 362.714, 120.360],
  ["M9", 362.714, 126.360],
  ["M9", 362.714, 132.360],
  ["M9", 475.214, 120.360],
  ["M9", 475.214, 126.360],
  ["M9", 475.214, 132.360],
  ["M9", 468.964, 120.360],
  ["M9", 468.964, 126.360],
  ["M9", 468.964, 132.360],
  ["M9", 462.714, 120.360],
  ["M9", 462.714, 126.360],
  ["M9", 462.714, 132.360],
  ["M9", 575.214, 120.360],
  ["M9", 575.214, 126.360],
  ["M9", 575.214, 132.360],
  ["M9", 568.964, 120.360],
  ["M9", 568.964, 126.360],
  ["M9", 568.964, 132.360],
  ["M9", 562.714, 120.360],
  ["M9", 562.714, 126.360],
  ["M9", 562.714, 132.360],
  ["M9", 675.214, 120.360],
  ["M9", 675.214, 126.360],
  ["M9", 675.214, 132.360],
  ["M9", 668.964, 120.360],
  ["M9", 668.964, 126.360],
  ["M9", 668.964, 132.360],
  ["M9", 662.714, 120.360],
  ["M9", 662.714, 126.360],
  ["M9", 662.714, 132.360],
  ["M9", 25.214, 170.360],
  ["M9", 25.214, 176.360],
  ["M9", 25.214, 182.360],
  ["M9", 18.964, 170.360],
  ["M9", 18.964, 176.360],
  ["M9", 18.964, 182.360],
  ["M9", 12.714, 170.360],
  ["M9", 12.714, 176.360],
  ["M9", 12.714, 182.360],
  ["M9", 125.214, 170.360],
  ["M9", 125.214, 176.360],
  ["M9", 125.214, 182.360],
  ["M9", 118.964, 170.360],
  ["M9", 118.964, 176.360],
  ["M9", 118.964, 182.360],
  ["M9", 112.714, 170.360],
  ["M9", 112.714, 176.360],
  ["M9", 112.714, 182.360],
  ["M9", 225.214, 170.360],
  ["M9", 225.214, 176.360],
  ["M9", 225.214, 182.360],
  ["M9", 218.964, 170.360],
  ["M9", 218.964, 176.360],
  ["M9", 218.964, 182.360],
  ["M9", 212.714, 170.360],
  ["M9", 212.714, 176.360],
  ["M9", 212.714, 182.360],
  ["M9", 325.214, 170.360],
  ["M9", 325.214, 176.360],
  ["M9", 325.214, 182.360],
  ["M9", 318.964, 170.360],
  ["M9", 318.964, 176.360],
  ["M9", 318.964, 182.360],
  ["M9", 312.714, 170.360],
  ["M9", 312.714, 176.360],
  ["M9", 312.714, 182.360],
  ["M9", 425.214, 170.360],
  ["M9", 425.214, 176.360],
  ["M9", 425.214, 182.360],
  ["M9", 418.964, 170.360],
  ["M9", 418.964, 176.360],
  ["M9", 418.964, 182.360],
  ["M9", 412.714, 170.360],
  ["M9", 412.714, 176.360],
  ["M9", 412.714, 182.360],
  ["M9", 525.214, 170.360],
  ["M9", 525.214, 176.360],
  ["M9", 525.214, 182.360],
  ["M9", 518.964, 170.360],
  ["M9", 518.964, 176.360],
  ["M9", 518.964, 182.360],
  ["M9", 512.714, 170.360],
  ["M9", 512.714, 176.360],
  ["M9", 512.714, 182.360],
  ["M9", 625.214, 170.360],
  ["M9", 625.214, 176.360],
  ["M9", 625.214, 182.360],
  ["M9", 618.964, 170.360],
  ["M9", 618.964, 176.360],
  ["M9", 618.964, 182.360],
  ["M9", 612.714, 170.360],
  ["M9", 612.714, 176.360],
  ["M9", 612.714, 182.360],
  ["M9", 75.214, 220.360],
  ["M9", 75.214, 226.360],
  ["M9", 75.214, 232.360],
  ["M9", 68.964, 220.360],
  ["M9", 68.964, 226.360],
  ["M9", 68.964, 232.360],
  ["M9", 62.714, 220.360],
  ["M9", 62.714, 226.360],
  ["M9", 62.714, 232.360],
  ["M9", 175.214, 220.360],
  ["M9", 175.214, 226.360],
  ["M9", 175.214, 232.360],
  ["M9", 168.964, 220.360],
  ["M9", 168.964, 226.360],
  ["M9", 168.964, 232.360],
  ["M9", 162.714, 220.360],
  ["M9", 162.714, 226.360],
  ["M9", 162.714, 232.360],
  ["M9", 275.214, 220.360],
  ["M9", 275.214, 226.360],
  ["M9", 275.214, 232.360],
  ["M9", 268.964, 220.360],
  ["M9", 268.964, 226.360],
  ["M9", 268.964, 232.360],
  ["M9", 262.714, 220.360],
  ["M9", 262.714, 226.360],
  ["M9", 262.714, 232.360],
  ["M9", 375.214, 220.360],
  ["M9", 375.214, 226.360],
  ["M9", 375.214, 232.360],
  ["M9", 368.964, 220.360],
  ["M9", 368.964, 226.360],
  ["M9", 368.964, 232.360],
  ["M9", 362.714, 220.360],
  ["M9", 362.714, 226.360],
  ["M9", 362.714, 232.360],
  ["M9", 475.214, 220.360],
  ["M9", 475.214, 226.360],
  ["M9", 475.214, 232.360],
  ["M9", 468.964, 220.360],
  ["M9", 468.964, 226.360],
  ["M9", 468.964, 232.360],
  ["M9", 462.714, 220.360],
  ["M9", 462.714, 226.360],
  ["M9", 462.714, 232.360],
  ["M9", 575.214, 220.360],
  ["M9", 575.214, 226.360],
  ["M9", 575.214, 232.360],
  ["M9", 568.964, 220.360],
  ["M9", 568.964, 226.360],
  ["M9", 568.964, 232.360],
  ["M9", 562.714, 220.360],
  ["M9", 562.714, 226.360],
  ["M9", 562.714, 232.360],
  ["M9", 675.214, 220.360],
  ["M9", 675.214, 226.360],
  ["M9", 675.214, 232.360],
  ["M9", 668.964, 220.360],
  ["M9", 668.964, 226.360],
  ["M9", 668.964, 232.360],
  ["M9", 662.714, 220.360],
  ["M9", 662.714, 226.360],
  ["M9", 662.714, 232.360]
]
