# Bump feed points of vtb_top

# Written by scripts/bump_sources.tcl from the top's power grid, three points on each M9
# strap under each 16 um bump; run it again whenever the floorplan or the grid changes.
[power]
sources.VDD = [
  ["M9", 33.398, 21.440],
  ["M9", 33.398, 27.440],
  ["M9", 33.398, 33.440],
  ["M9", 27.148, 21.440],
  ["M9", 27.148, 27.440],
  ["M9", 27.148, 33.440],
  ["M9", 20.898, 21.440],
  ["M9", 20.898, 27.440],
  ["M9", 20.898, 33.440],
  ["M9", 133.398, 21.440],
  ["M9", 133.398, 27.440],
  ["M9", 133.398, 33.440],
  ["M9", 127.148, 21.440],
  ["M9", 127.148, 27.440],
  ["M9", 127.148, 33.440],
  ["M9", 120.898, 21.440],
  ["M9", 120.898, 27.440],
  ["M9", 120.898, 33.440],
  ["M9", 233.398, 21.440],
  ["M9", 233.398, 27.440],
  ["M9", 233.398, 33.440],
  ["M9", 227.148, 21.440],
  ["M9", 227.148, 27.440],
  ["M9", 227.148, 33.440],
  ["M9", 220.898, 21.440],
  ["M9", 220.898, 27.440],
  ["M9", 220.898, 33.440],
  ["M9", 333.398, 21.440],
  ["M9", 333.398, 27.440],
  ["M9", 333.398, 33.440],
  ["M9", 327.148, 21.440],
  ["M9", 327.148, 27.440],
  ["M9", 327.148, 33.440],
  ["M9", 320.898, 21.440],
  ["M9", 320.898, 27.440],
  ["M9", 320.898, 33.440],
  ["M9", 433.398, 21.440],
  ["M9", 433.398, 27.440],
  ["M9", 433.398, 33.440],
  ["M9", 427.148, 21.440],
  ["M9", 427.148, 27.440],
  ["M9", 427.148, 33.440],
  ["M9", 420.898, 21.440],
  ["M9", 420.898, 27.440],
  ["M9", 420.898, 33.440],
  ["M9", 533.398, 21.440],
  ["M9", 533.398, 27.440],
  ["M9", 533.398, 33.440],
  ["M9", 527.148, 21.440],
  ["M9", 527.148, 27.440],
  ["M9", 527.148, 33.440],
  ["M9", 520.898, 21.440],
  ["M9", 520.898, 27.440],
  ["M9", 520.898, 33.440],
  ["M9", 633.398, 21.440],
  ["M9", 633.398, 27.440],
  ["M9", 633.398, 33.440],
  ["M9", 627.148, 21.440],
  ["M9", 627.148, 27.440],
  ["M9", 627.148, 33.440],
  ["M9", 620.898, 21.440],
  ["M9", 620.898, 27.440],
  ["M9", 620.898, 33.440],
  ["M9", 83.398, 71.440],
  ["M9", 83.398, 77.440],
  ["M9", 83.398, 83.440],
  ["M9", 77.148, 71.440],
  ["M9", 77.148, 77.440],
  ["M9", 77.148, 83.440],
  ["M9", 70.898, 71.440],
  ["M9", 70.898, 77.440],
  ["M9", 70.898, 83.440],
  ["M9", 183.398, 71.440],
  ["M9", 183.398, 77.440],
  ["M9", 183.398, 83.440],
  ["M9", 177.148, 71.440],
  ["M9", 177.148, 77.440],
  ["M9", 177.148, 83.440],
  ["M9", 170.898, 71.440],
  ["M9", 170.898, 77.440],
  ["M9", 170.898, 83.440],
  ["M9", 283.398, 71.440],
  ["M9", 283.398, 77.440],
  ["M9", 283.398, 83.440],
  ["M9", 277.148, 71.440],
  ["M9", 277.148, 77.440],
  ["M9", 277.148, 83.440],
  ["M9", 270.898, 71.440],
  ["M9", 270.898, 77.440],
  ["M9", 270.898, 83.440],
  ["M9", 383.398, 71.440],
  ["M9", 383.398, 77.440],
  ["M9", 383.398, 83.440],
  ["M9", 377.148, 71.440],
  ["M9", 377.148, 77.440],
  ["M9", 377.148, 83.440],
  ["M9", 370.898, 71.440],
  ["M9", 370.898, 77.440],
  ["M9", 370.898, 83.440],
  ["M9", 483.398, 71.440],
  ["M9", 483.398, 77.440],
  ["M9", 483.398, 83.440],
  ["M9", 477.148, 71.440],
  ["M9", 477.148, 77.440],
  ["M9", 477.148, 83.440],
  ["M9", 470.898, 71.440],
  ["M9", 470.898, 77.440],
  ["M9", 470.898, 83.440],
  ["M9", 583.398, 71.440],
  ["M9", 583.398, 77.440],
  ["M9", 583.398, 83.440],
  ["M9", 577.148, 71.440],
  ["M9", 577.148, 77.440],
  ["M9", 577.148, 83.440],
  ["M9", 570.898, 71.440],
  ["M9", 570.898, 77.440],
  ["M9", 570.898, 83.440],
  ["M9", 683.398, 71.440],
  ["M9", 683.398, 77.440],
  ["M9", 683.398, 83.440],
  ["M9", 677.148, 71.440],
  ["M9", 677.148, 77.440],
  ["M9", 677.148, 83.440],
  ["M9", 670.898, 71.440],
  ["M9", 670.898, 77.440],
  ["M9", 670.898, 83.440],
  ["M9", 33.398, 121.440],
  ["M9", 33.398, 127.440],
  ["M9", 33.398, 133.440],
  ["M9", 27.148, 121.440],
  ["M9", 27.148, 127.440],
  ["M9", 27.148, 133.440],
  ["M9", 20.898, 121.440],
  ["M9", 20.898, 127.440],
  ["M9", 20.898, 133.440],
  ["M9", 133.398, 121.440],
  ["M9", 133.398, 127.440],
  ["M9", 133.398, 133.440],
  ["M9", 127.148, 121.440],
  ["M9", 127.148, 127.440],
  ["M9", 127.148, 133.440],
  ["M9", 120.898, 121.440],
  ["M9", 120.898, 127.440],
  ["M9", 120.898, 133.440],
  ["M9", 233.398, 121.440],
  ["M9", 233.398, 127.440],
  ["M9", 233.398, 133.440],
  ["M9", 227.148, 121.440],
  ["M9", 227.148, 127.440],
  ["M9", 227.148, 133.440],
  ["M9", 220.898, 121.440],
  ["M9", 220.898, 127.440],
  ["M9", 220.898, 133.440],
  ["M9", 333.398, 121.440],
  ["M9", 333.398, 127.440],
  ["M9", 333.398, 133.440],
  ["M9", 327.148, 121.440],
  ["M9", 327.148, 127.440],
  ["M9", 327.148, 133.440],
  ["M9", 320.898, 121.440],
  ["M9", 320.898, 127.440],
  ["M9", 320.898, 133.440],
  ["M9", 433.398, 121.440],
  ["M9", 433.398, 127.440],
  ["M9", 433.398, 133.440],
  ["M9", 427.148, 121.440],
  ["M9", 427.148, 127.440],
  ["M9", 427.148, 133.440],
  ["M9", 420.898, 121.440],
  ["M9", 420.898, 127.440],
  ["M9", 420.898, 133.440],
  ["M9", 533.398, 121.440],
  ["M9", 533.398, 127.440],
  ["M9", 533.398, 133.440],
  ["M9", 527.148, 121.440],
  ["M9", 527.148, 127.440],
  ["M9", 527.148, 133.440],
  ["M9", 520.898, 121.440],
  ["M9", 520.898, 127.440],
  ["M9", 520.898, 133.440],
  ["M9", 633.398, 121.440],
  ["M9", 633.398, 127.440],
  ["M9", 633.398, 133.440],
  ["M9", 627.148, 121.440],
  ["M9", 627.148, 127.440],
  ["M9", 627.148, 133.440],
  ["M9", 620.898, 121.440],
  ["M9", 620.898, 127.440],
  ["M9", 620.898, 133.440],
  ["M9", 83.398, 171.440],
  ["M9", 83.398, 177.440],
  ["M9", 83.398, 183.440],
  ["M9", 77.148, 171.440],
  ["M9", 77.148, 177.440],
  ["M9", 77.148, 183.440],
  ["M9", 70.898, 171.440],
  ["M9", 70.898, 177.440],
  ["M9", 70.898, 183.440],
  ["M9", 183.398, 171.440],
  ["M9", 183.398, 177.440],
  ["M9", 183.398, 183.440],
  ["M9", 177.148, 171.440],
  ["M9", 177.148, 177.440],
  ["M9", 177.148, 183.440],
  ["M9", 170.898, 171.440],
  ["M9", 170.898, 177.440],
  ["M9", 170.898, 183.440],
  ["M9", 283.398, 171.440],
  ["M9", 283.398, 177.440],
  ["M9", 283.398, 183.440],
  ["M9", 277.148, 171.440],
  ["M9", 277.148, 177.440],
  ["M9", 277.148, 183.440],
  ["M9", 270.898, 171.440],
  ["M9", 270.898, 177.440],
  ["M9", 270.898, 183.440],
  ["M9", 383.398, 171.440],
  ["M9", 383.398, 177.440],
  ["M9", 383.398, 183.440],
  ["M9", 377.148, 171.440],
  ["M9", 377.148, 177.440],
  ["M9", 377.148, 183.440],
  ["M9", 370.898, 171.440],
  ["M9", 370.898, 177.440],
  ["M9", 370.898, 183.440],
  ["M9", 483.398, 171.440],
  ["M9", 483.398, 177.440],
  ["M9", 483.398, 183.440],
  ["M9", 477.148, 171.440],
  ["M9", 477.148, 177.440],
  ["M9", 477.148, 183.440],
  ["M9", 470.898, 171.440],
  ["M9", 470.898, 177.440],
  ["M9", 470.898, 183.440],
  ["M9", 583.398, 171.440],
  ["M9", 583.398, 177.440],
  ["M9", 583.398, 183.440],
  ["M9", 577.148, 171.440],
  ["M9", 577.148, 177.440],
  ["M9", 577.148, 183.440],
  ["M9", 570.898, 171.440],
  ["M9", 570.898, 177.440],
  ["M9", 570.898, 183.440],
  ["M9", 683.398, 171.440],
  ["M9", 683.398, 177.440],
  ["M9", 683.398, 183.440],
  ["M9", 677.148, 171.440],
  ["M9", 677.148, 177.440],
  ["M9", 677.148, 183.440],
  ["M9", 670.898, 171.440],
  ["M9", 670.898, 177.440],
  ["M9", 670.898, 183.440],
  ["M9", 33.398, 221.440],
  ["M9", 33.398, 227.440],
  ["M9", 33.398, 233.440],
  ["M9", 27.148, 221.440],
  ["M9", 27.148, 227.440],
  ["M9", 27.148, 233.440],
  ["M9", 20.898, 221.440],
  ["M9", 20.898, 227.440],
  ["M9", 20.898, 233.440],
  ["M9", 133.398, 221.440],
  ["M9", 133.398, 227.440],
  ["M9", 133.398, 233.440],
  ["M9", 127.148, 221.440],
  ["M9", 127.148, 227.440],
  ["M9", 127.148, 233.440],
  ["M9", 120.898, 221.440],
  ["M9", 120.898, 227.440],
  ["M9", 120.898, 233.440],
  ["M9", 233.398, 221.440],
  ["M9", 233.398, 227.440],
  ["M9", 233.398, 233.440],
  ["M9", 227.148, 221.440],
  ["M9", 227.148, 227.440],
  ["M9", 227.148, 233.440],
  ["M9", 220.898, 221.440],
  ["M9", 220.898, 227.440],
  ["M9", 220.898, 233.440],
  ["M9", 333.398, 221.440],
  ["M9", 333.398, 227.440],
  ["M9", 333.398, 233.440],
  ["M9", 327.148, 221.440],
  ["M9", 327.148, 227.440],
  ["M9", 327.148, 233.440],
  ["M9", 320.898, 221.440],
  ["M9", 320.898, 227.440],
  ["M9", 320.898, 233.440],
  ["M9", 433.398, 221.440],
  ["M9", 433.398, 227.440],
  ["M9", 433.398, 233.440],
  ["M9", 427.148, 221.440],
  ["M9", 427.148, 227.440],
  ["M9", 427.148, 233.440],
  ["M9", 420.898, 221.440],
  ["M9", 420.898, 227.440],
  ["M9", 420.898, 233.440],
  ["M9", 533.398, 221.440],
  ["M9", 533.398, 227.440],
  ["M9", 533.398, 233.440],
  ["M9", 527.148, 221.440],
  ["M9", 527.148, 227.440],
  ["M9", 527.148, 233.440],
  ["M9", 520.898, 221.440],
  ["M9", 520.898, 227.440],
  ["M9", 520.898, 233.440],
  ["M9", 633.398, 221.440],
  ["M9", 633.398, 227.440],
  ["M9", 633.398, 233.440],
  ["M9", 627.148, 221.440],
  ["M9", 627.148, 227.440],
  ["M9", 627.148, 233.440],
  ["M9", 620.898, 221.440],
  ["M9", 620.898, 227.440],
  ["M9", 620.898, 233.440]
]
sources.VSS = [
  ["M9", 80.398, 21.440],
  ["M9", 80.398, 27.440],
  ["M9", 80.398, 33.440],
  ["M9", 74.148, 21.440],
  ["M9", 74.148, 27.440],
  ["M9", 74.148, 33.440],
  ["M9", 67.898, 21.440],
  ["M9", 67.898, 27.440],
  ["M9", 67.898, 33.440],
  ["M9", 180.398, 21.440],
  ["M9", 180.398, 27.440],
  ["M9", 180.398, 33.440],
  ["M9", 174.148, 21.440],
  ["M9", 174.148, 27.440],
  ["M9", 174.148, 33.440],
  ["M9", 167.898, 21.440],
  ["M9", 167.898, 27.440],
  ["M9", 167.898, 33.440],
  ["M9", 280.398, 21.440],
  ["M9", 280.398, 27.440],
  ["M9", 280.398, 33.440],
  ["M9", 274.148, 21.440],
  ["M9", 274.148, 27.440],
  ["M9", 274.148, 33.440],
  ["M9", 267.898, 21.440],
  ["M9", 267.898, 27.440],
  ["M9", 267.898, 33.440],
  ["M9", 380.398, 21.440],
  ["M9", 380.398, 27.440],
  ["M9", 380.398, 33.440],
  ["M9", 374.148, 21.440],
  ["M9", 374.148, 27.440],
  ["M9", 374.148, 33.440],
  ["M9", 367.898, 21.440],
  ["M9", 367.898, 27.440],
  ["M9", 367.898, 33.440],
  ["M9", 480.398, 21.440],
  ["M9", 480.398, 27.440],
  ["M9", 480.398, 33.440],
  ["M9", 474.148, 21.440],
  ["M9", 474.148, 27.440],
  ["M9", 474.148, 33.440],
  ["M9", 467.898, 21.440],
  ["M9", 467.898, 27.440],
  ["M9", 467.898, 33.440],
  ["M9", 580.398, 21.440],
  ["M9", 580.398, 27.440],
  ["M9", 580.398, 33.440],
  ["M9", 574.148, 21.440],
  ["M9", 574.148, 27.440],
  ["M9", 574.148, 33.440],
  ["M9", 567.898, 21.440],
  ["M9", 567.898, 27.440],
  ["M9", 567.898, 33.440],
  ["M9", 680.398, 21.440],
  ["M9", 680.398, 27.440],
  ["M9", 680.398, 33.440],
  ["M9", 674.148, 21.440],
  ["M9", 674.148, 27.440],
  ["M9", 674.148, 33.440],
  ["M9", 667.898, 21.440],
  ["M9", 667.898, 27.440],
  ["M9", 667.898, 33.440],
  ["M9", 30.398, 71.440],
  ["M9", 30.398, 77.440],
  ["M9", 30.398, 83.440],
  ["M9", 24.148, 71.440],
  ["M9", 24.148, 77.440],
  ["M9", 24.148, 83.440],
  ["M9", 17.898, 71.440],
  ["M9", 17.898, 77.440],
  ["M9", 17.898, 83.440],
  ["M9", 130.398, 71.440],
  ["M9", 130.398, 77.440],
  ["M9", 130.398, 83.440],
  ["M9", 124.148, 71.440],
  ["M9", 124.148, 77.440],
  ["M9", 124.148, 83.440],
  ["M9", 117.898, 71.440],
  ["M9", 117.898, 77.440],
  ["M9", 117.898, 83.440],
  ["M9", 230.398, 71.440],
  ["M9", 230.398, 77.440],
  ["M9", 230.398, 83.440],
  ["M9", 224.148, 71.440],
  ["M9", 224.148, 77.440],
  ["M9", 224.148, 83.440],
  ["M9", 217.898, 71.440],
  ["M9", 217.898, 77.440],
  ["M9", 217.898, 83.440],
  ["M9", 330.398, 71.440],
  ["M9", 330.398, 77.440],
  ["M9", 330.398, 83.440],
  ["M9", 324.148, 71.440],
  ["M9", 324.148, 77.440],
  ["M9", 324.148, 83.440],
  ["M9", 317.898, 71.440],
  ["M9", 317.898, 77.440],
  ["M9", 317.898, 83.440],
  ["M9", 430.398, 71.440],
  ["M9", 430.398, 77.440],
  ["M9", 430.398, 83.440],
  ["M9", 424.148, 71.440],
  ["M9", 424.148, 77.440],
  ["M9", 424.148, 83.440],
  ["M9", 417.898, 71.440],
  ["M9", 417.898, 77.440],
  ["M9", 417.898, 83.440],
  ["M9", 530.398, 71.440],
  ["M9", 530.398, 77.440],
  ["M9", 530.398, 83.440],
  ["M9", 524.148, 71.440],
  ["M9", 524.148, 77.440],
  ["M9", 524.148, 83.440],
  ["M9", 517.898, 71.440],
  ["M9", 517.898, 77.440],
  ["M9", 517.898, 83.440],
  ["M9", 630.398, 71.440],
  ["M9", 630.398, 77.440],
  ["M9", 630.398, 83.440],
  ["M9", 624.148, 71.440],
  ["M9", 624.148, 77.440],
  ["M9", 624.148, 83.440],
  ["M9", 617.898, 71.440],
  ["M9", 617.898, 77.440],
  ["M9", 617.898, 83.440],
  ["M9", 80.398, 121.440],
  ["M9", 80.398, 127.440],
  ["M9", 80.398, 133.440],
  ["M9", 74.148, 121.440],
  ["M9", 74.148, 127.440],
  ["M9", 74.148, 133.440],
  ["M9", 67.898, 121.440],
  ["M9", 67.898, 127.440],
  ["M9", 67.898, 133.440],
  ["M9", 180.398, 121.440],
  ["M9", 180.398, 127.440],
  ["M9", 180.398, 133.440],
  ["M9", 174.148, 121.440],
  ["M9", 174.148, 127.440],
  ["M9", 174.148, 133.440],
  ["M9", 167.898, 121.440],
  ["M9", 167.898, 127.440],
  ["M9", 167.898, 133.440],
  ["M9", 280.398, 121.440],
  ["M9", 280.398, 127.440],
  ["M9", 280.398, 133.440],
  ["M9", 274.148, 121.440],
  ["M9", 274.148, 127.440],
  ["M9", 274.148, 133.440],
  ["M9", 267.898, 121.440],
  ["M9", 267.898, 127.440],
  ["M9", 267.898, 133.440],
  ["M9", 380.398, 121.440],
  ["M9", 380.398, 127.440],
  ["M9", 380.398, 133.440],
  ["M9", 374.148, 121.440],
  ["M9", 374.148, 127.440],
  ["M9", 374.148, 133.440],
  ["M9", 367.898, 121.440],
  ["M9", 367.898, 127.440],
  ["M9", 367.898, 133.440],
  ["M9", 480.398, 121.440],
  ["M9", 480.398, 127.440],
  ["M9", 480.398, 133.440],
  ["M9", 474.148, 121.440],
  ["M9", 474.148, 127.440],
  ["M9", 474.148, 133.440],
  ["M9", 467.898, 121.440],
  ["M9", 467.898, 127.440],
  ["M9", 467.898, 133.440],
  ["M9", 580.398, 121.440],
  ["M9", 580.398, 127.440],
  ["M9", 580.398, 133.440],
  ["M9", 574.148, 121.440],
  ["M9", 574.148, 127.440],
  ["M9", 574.148, 133.440],
  ["M9", 567.898, 121.440],
  ["M9", 567.898, 127.440],
  ["M9", 567.898, 133.440],
  ["M9", 680.398, 121.440],
  ["M9", 680.398, 127.440],
  ["M9", 680.398, 133.440],
  ["M9", 674.148, 121.440],
  ["M9", 674.148, 127.440],
  ["M9", 674.148, 133.440],
  ["M9", 667.898, 121.440],
  ["M9", 667.898, 127.440],
  ["M9", 667.898, 133.440],
  ["M9", 30.398, 171.440],
  ["M9", 30.398, 177.440],
  ["M9", 30.398, 183.440],
  ["M9", 24.148, 171.440],
  ["M9", 24.148, 177.440],
  ["M9", 24.148, 183.440],
  ["M9", 17.898, 171.440],
  ["M9", 17.898, 177.440],
  ["M9", 17.898, 183.440],
  ["M9", 130.398, 171.440],
  ["M9", 130.398, 177.440],
  ["M9", 130.398, 183.440],
  ["M9", 124.148, 171.440],
  ["M9", 124.148, 177.440],
  ["M9", 124.148, 183.440],
  ["M9", 117.898, 171.440],
  ["M9", 117.898, 177.440],
  ["M9", 117.898, 183.440],
  ["M9", 230.398, 171.440],
  ["M9", 230.398, 177.440],
  ["M9", 230.398, 183.440],
  ["M9", 224.148, 171.440],
  ["M9", 224.148, 177.440],
  ["M9", 224.148, 183.440],
  ["M9", 217.898, 171.440],
  ["M9", 217.898, 177.440],
  ["M9", 217.898, 183.440],
  ["M9", 330.398, 171.440],
  ["M9", 330.398, 177.440],
  ["M9", 330.398, 183.440],
  ["M9", 324.148, 171.440],
  ["M9", 324.148, 177.440],
  ["M9", 324.148, 183.440],
  ["M9", 317.898, 171.440],
  ["M9", 317.898, 177.440],
  ["M9", 317.898, 183.440],
  ["M9", 430.398, 171.440],
  ["M9", 430.398, 177.440],
  ["M9", 430.398, 183.440],
  ["M9", 424.148, 171.440],
  ["M9", 424.148, 177.440],
  ["M9", 424.148, 183.440],
  ["M9", 417.898, 171.440],
  ["M9", 417.898, 177.440],
  ["M9", 417.898, 183.440],
  ["M9", 530.398, 171.440],
  ["M9", 530.398, 177.440],
  ["M9", 530.398, 183.440],
  ["M9", 524.148, 171.440],
  ["M9", 524.148, 177.440],
  ["M9", 524.148, 183.440],
  ["M9", 517.898, 171.440],
  ["M9", 517.898, 177.440],
  ["M9", 517.898, 183.440],
  ["M9", 630.398, 171.440],
  ["M9", 630.398, 177.440],
  ["M9", 630.398, 183.440],
  ["M9", 624.148, 171.440],
  ["M9", 624.148, 177.440],
  ["M9", 624.148, 183.440],
  ["M9", 617.898, 171.440],
  ["M9", 617.898, 177.440],
  ["M9", 617.898, 183.440],
  ["M9", 80.398, 221.440],
  ["M9", 80.398, 227.440],
  ["M9", 80.398, 233.440],
  ["M9", 74.148, 221.440],
  ["M9", 74.148, 227.440],
  ["M9", 74.148, 233.440],
  ["M9", 67.898, 221.440],
  ["M9", 67.898, 227.440],
  ["M9", 67.898, 233.440],
  ["M9", 180.398, 221.440],
  ["M9", 180.398, 227.440],
  ["M9", 180.398, 233.440],
  ["M9", 174.148, 221.440],
  ["M9", 174.148, 227.440],
  ["M9", 174.148, 233.440],
  ["M9", 167.898, 221.440],
  ["M9", 167.898, 227.440],
  ["M9", 167.898, 233.440],
  ["M9", 280.398, 221.440],
  ["M9", 280.398, 227.440],
  ["M9", 280.398, 233.440],
  ["M9", 274.148, 221.440],
  ["M9", 274.148, 227.440],
  ["M9", 274.148, 233.440],
  ["M9", 267.898, 221.440],
  ["M9", 267.898, 227.440],
  ["M9", 267.898, 233.440],
  ["M9", 380.398, 221.440],
  ["M9", 380.398, 227.440],
  ["M9", 380.398, 233.440],
  ["M9", 374.148, 221.440],
  ["M9", 374.148, 227.440],
  ["M9", 374.148, 233.440],
  ["M9", 367.898, 221.440],
  ["M9", 367.898, 227.440],
  ["M9", 367.898, 233.440],
  ["M9", 480.398, 221.440],
  ["M9", 480.398, 227.440],
  ["M9", 480.398, 233.440],
  ["M9", 474.148, 221.440],
  ["M9", 474.148, 227.440],
  ["M9", 474.148, 233.440],
  ["M9", 467.898, 221.440],
  ["M9", 467.898, 227.440],
  ["M9", 467.898, 233.440],
  ["M9", 580.398, 221.440],
  ["M9", 580.398, 227.440],
  ["M9", 580.398, 233.440],
  ["M9", 574.148, 221.440],
  ["M9", 574.148, 227.440],
  ["M9", 574.148, 233.440],
  ["M9", 567.898, 221.440],
  ["M9", 567.898, 227.440],
  ["M9", 567.898, 233.440],
  ["M9", 680.398, 221.440],
  ["M9", 680.398, 227.440],
  ["M9", 680.398, 233.440],
  ["M9", 674.148, 221.440],
  ["M9", 674.148, 227.440],
  ["M9", 674.148, 233.440],
  ["M9", 667.898, 221.440],
  ["M9", 667.898, 227.440],
  ["M9", 667.898, 233.440]
]
