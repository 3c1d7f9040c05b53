# Written by scripts/power_sources.tcl from 4_pdn.odb: do not edit.
# Die 278.640 x 451.980 um, bumps at 43.2 um as a checkerboard of VDD and VSS, 21.6 um pads,
# columns moved by -0.756 um onto the middle of a strap pair, 5 points on each M9 strap of the pad's net under the pad.
[power]
# VDD: 30 pads, straps under each: 4
sources.VDD = [
    ["M9", 37.264, 22.950],
    ["M9", 37.264, 27.270],
    ["M9", 37.264, 31.590],
    ["M9", 37.264, 35.910],
    ["M9", 37.264, 40.230],
    ["M9", 31.864, 22.950],
    ["M9", 31.864, 27.270],
    ["M9", 31.864, 31.590],
    ["M9", 31.864, 35.910],
    ["M9", 31.864, 40.230],
    ["M9", 26.464, 22.950],
    ["M9", 26.464, 27.270],
    ["M9", 26.464, 31.590],
    ["M9", 26.464, 35.910],
    ["M9", 26.464, 40.230],
    ["M9", 21.064, 22.950],
    ["M9", 21.064, 27.270],
    ["M9", 21.064, 31.590],
    ["M9", 21.064, 35.910],
    ["M9", 21.064, 40.230],
    ["M9", 123.664, 22.950],
    ["M9", 123.664, 27.270],
    ["M9", 123.664, 31.590],
    ["M9", 123.664, 35.910],
    ["M9", 123.664, 40.230],
    ["M9", 118.264, 22.950],
    ["M9", 118.264, 27.270],
    ["M9", 118.264, 31.590],
    ["M9", 118.264, 35.910],
    ["M9", 118.264, 40.230],
    ["M9", 112.864, 22.950],
    ["M9", 112.864, 27.270],
    ["M9", 112.864, 31.590],
    ["M9", 112.864, 35.910],
    ["M9", 112.864, 40.230],
    ["M9", 107.464, 22.950],
    ["M9", 107.464, 27.270],
    ["M9", 107.464, 31.590],
    ["M9", 107.464, 35.910],
    ["M9", 107.464, 40.230],
    ["M9", 210.064, 22.950],
    ["M9", 210.064, 27.270],
    ["M9", 210.064, 31.590],
    ["M9", 210.064, 35.910],
    ["M9", 210.064, 40.230],
    ["M9", 204.664, 22.950],
    ["M9", 204.664, 27.270],
    ["M9", 204.664, 31.590],
    ["M9", 204.664, 35.910],
    ["M9", 204.664, 40.230],
    ["M9", 199.264, 22.950],
    ["M9", 199.264, 27.270],
    ["M9", 199.264, 31.590],
    ["M9", 199.264, 35.910],
    ["M9", 199.264, 40.230],
    ["M9", 193.864, 22.950],
    ["M9", 193.864, 27.270],
    ["M9", 193.864, 31.590],
    ["M9", 193.864, 35.910],
    ["M9", 193.864, 40.230],
    ["M9", 80.464, 66.150],
    ["M9", 80.464, 70.470],
    ["M9", 80.464, 74.790],
    ["M9", 80.464, 79.110],
    ["M9", 80.464, 83.430],
    ["M9", 75.064, 66.150],
    ["M9", 75.064, 70.470],
    ["M9", 75.064, 74.790],
    ["M9", 75.064, 79.110],
    ["M9", 75.064, 83.430],
    ["M9", 69.664, 66.150],
    ["M9", 69.664, 70.470],
    ["M9", 69.664, 74.790],
    ["M9", 69.664, 79.110],
    ["M9", 69.664, 83.430],
    ["M9", 64.264, 66.150],
    ["M9", 64.264, 70.470],
    ["M9", 64.264, 74.790],
    ["M9", 64.264, 79.110],
    ["M9", 64.264, 83.430],
    ["M9", 166.864, 66.150],
    ["M9", 166.864, 70.470],
    ["M9", 166.864, 74.790],
    ["M9", 166.864, 79.110],
    ["M9", 166.864, 83.430],
    ["M9", 161.464, 66.150],
    ["M9", 161.464, 70.470],
    ["M9", 161.464, 74.790],
    ["M9", 161.464, 79.110],
    ["M9", 161.464, 83.430],
    ["M9", 156.064, 66.150],
    ["M9", 156.064, 70.470],
    ["M9", 156.064, 74.790],
    ["M9", 156.064, 79.110],
    ["M9", 156.064, 83.430],
    ["M9", 150.664, 66.150],
    ["M9", 150.664, 70.470],
    ["M9", 150.664, 74.790],
    ["M9", 150.664, 79.110],
    ["M9", 150.664, 83.430],
    ["M9", 253.264, 66.150],
    ["M9", 253.264, 70.470],
    ["M9", 253.264, 74.790],
    ["M9", 253.264, 79.110],
    ["M9", 253.264, 83.430],
    ["M9", 247.864, 66.150],
    ["M9", 247.864, 70.470],
    ["M9", 247.864, 74.790],
    ["M9", 247.864, 79.110],
    ["M9", 247.864, 83.430],
    ["M9", 242.464, 66.150],
    ["M9", 242.464, 70.470],
    ["M9", 242.464, 74.790],
    ["M9", 242.464, 79.110],
    ["M9", 242.464, 83.430],
    ["M9", 237.064, 66.150],
    ["M9", 237.064, 70.470],
    ["M9", 237.064, 74.790],
    ["M9", 237.064, 79.110],
    ["M9", 237.064, 83.430],
    ["M9", 37.264, 109.350],
    ["M9", 37.264, 113.670],
    ["M9", 37.264, 117.990],
    ["M9", 37.264, 122.310],
    ["M9", 37.264, 126.630],
    ["M9", 31.864, 109.350],
    ["M9", 31.864, 113.670],
    ["M9", 31.864, 117.990],
    ["M9", 31.864, 122.310],
    ["M9", 31.864, 126.630],
    ["M9", 26.464, 109.350],
    ["M9", 26.464, 113.670],
    ["M9", 26.464, 117.990],
    ["M9", 26.464, 122.310],
    ["M9", 26.464, 126.630],
    ["M9", 21.064, 109.350],
    ["M9", 21.064, 113.670],
    ["M9", 21.064, 117.990],
    ["M9", 21.064, 122.310],
    ["M9", 21.064, 126.630],
    ["M9", 123.664, 109.350],
    ["M9", 123.664, 113.670],
    ["M9", 123.664, 117.990],
    ["M9", 123.664, 122.310],
    ["M9", 123.664, 126.630],
    ["M9", 118.264, 109.350],
    ["M9", 118.264, 113.670],
    ["M9", 118.264, 117.990],
    ["M9", 118.264, 122.310],
    ["M9", 118.264, 126.630],
    ["M9", 112.864, 109.350],
    ["M9", 112.864, 113.670],
    ["M9", 112.864, 117.990],
    ["M9", 112.864, 122.310],
    ["M9", 112.864, 126.630],
    ["M9", 107.464, 109.350],
    ["M9", 107.464, 113.670],
    ["M9", 107.464, 117.990],
    ["M9", 107.464, 122.310],
    ["M9", 107.464, 126.630],
    ["M9", 210.064, 109.350],
    ["M9", 210.064, 113.670],
    ["M9", 210.064, 117.990],
    ["M9", 210.064, 122.310],
    ["M9", 210.064, 126.630],
    ["M9", 204.664, 109.350],
    ["M9", 204.664, 113.670],
    ["M9", 204.664, 117.990],
    ["M9", 204.664, 122.310],
    ["M9", 204.664, 126.630],
    ["M9", 199.264, 109.350],
    ["M9", 199.264, 113.670],
    ["M9", 199.264, 117.990],
    ["M9", 199.264, 122.310],
    ["M9", 199.264, 126.630],
    ["M9", 193.864, 109.350],
    ["M9", 193.864, 113.670],
    ["M9", 193.864, 117.990],
    ["M9", 193.864, 122.310],
    ["M9", 193.864, 126.630],
    ["M9", 80.464, 152.550],
    ["M9", 80.464, 156.870],
    ["M9", 80.464, 161.190],
    ["M9", 80.464, 165.510],
    ["M9", 80.464, 169.830],
    ["M9", 75.064, 152.550],
    ["M9", 75.064, 156.870],
    ["M9", 75.064, 161.190],
    ["M9", 75.064, 165.510],
    ["M9", 75.064, 169.830],
    ["M9", 69.664, 152.550],
    ["M9", 69.664, 156.870],
    ["M9", 69.664, 161.190],
    ["M9", 69.664, 165.510],
    ["M9", 69.664, 169.830],
    ["M9", 64.264, 152.550],
    ["M9", 64.264, 156.870],
    ["M9", 64.264, 161.190],
    ["M9", 64.264, 165.510],
    ["M9", 64.264, 169.830],
    ["M9", 166.864, 152.550],
    ["M9", 166.864, 156.870],
    ["M9", 166.864, 161.190],
    ["M9", 166.864, 165.510],
    ["M9", 166.864, 169.830],
    ["M9", 161.464, 152.550],
    ["M9", 161.464, 156.870],
    ["M9", 161.464, 161.190],
    ["M9", 161.464, 165.510],
    ["M9", 161.464, 169.830],
    ["M9", 156.064, 152.550],
    ["M9", 156.064, 156.870],
    ["M9", 156.064, 161.190],
    ["M9", 156.064, 165.510],
    ["M9", 156.064, 169.830],
    ["M9", 150.664, 152.550],
    ["M9", 150.664, 156.870],
    ["M9", 150.664, 161.190],
    ["M9", 150.664, 165.510],
    ["M9", 150.664, 169.830],
    ["M9", 253.264, 152.550],
    ["M9", 253.264, 156.870],
    ["M9", 253.264, 161.190],
    ["M9", 253.264, 165.510],
    ["M9", 253.264, 169.830],
    ["M9", 247.864, 152.550],
    ["M9", 247.864, 156.870],
    ["M9", 247.864, 161.190],
    ["M9", 247.864, 165.510],
    ["M9", 247.864, 169.830],
    ["M9", 242.464, 152.550],
    ["M9", 242.464, 156.870],
    ["M9", 242.464, 161.190],
    ["M9", 242.464, 165.510],
    ["M9", 242.464, 169.830],
    ["M9", 237.064, 152.550],
    ["M9", 237.064, 156.870],
    ["M9", 237.064, 161.190],
    ["M9", 237.064, 165.510],
    ["M9", 237.064, 169.830],
    ["M9", 37.264, 195.750],
    ["M9", 37.264, 200.070],
    ["M9", 37.264, 204.390],
    ["M9", 37.264, 208.710],
    ["M9", 37.264, 213.030],
    ["M9", 31.864, 195.750],
    ["M9", 31.864, 200.070],
    ["M9", 31.864, 204.390],
    ["M9", 31.864, 208.710],
    ["M9", 31.864, 213.030],
    ["M9", 26.464, 195.750],
    ["M9", 26.464, 200.070],
    ["M9", 26.464, 204.390],
    ["M9", 26.464, 208.710],
    ["M9", 26.464, 213.030],
    ["M9", 21.064, 195.750],
    ["M9", 21.064, 200.070],
    ["M9", 21.064, 204.390],
    ["M9", 21.064, 208.710],
    ["M9", 21.064, 213.030],
    ["M9", 123.664, 195.750],
    ["M9", 123.664, 200.070],
    ["M9", 123.664, 204.390],
    ["M9", 123.664, 208.710],
    ["M9", 123.664, 213.030],
    ["M9", 118.264, 195.750],
    ["M9", 118.264, 200.070],
    ["M9", 118.264, 204.390],
    ["M9", 118.264, 208.710],
    ["M9", 118.264, 213.030],
    ["M9", 112.864, 195.750],
    ["M9", 112.864, 200.070],
    ["M9", 112.864, 204.390],
    ["M9", 112.864, 208.710],
    ["M9", 112.864, 213.030],
    ["M9", 107.464, 195.750],
    ["M9", 107.464, 200.070],
    ["M9", 107.464, 204.390],
    ["M9", 107.464, 208.710],
    ["M9", 107.464, 213.030],
    ["M9", 210.064, 195.750],
    ["M9", 210.064, 200.070],
    ["M9", 210.064, 204.390],
    ["M9", 210.064, 208.710],
    ["M9", 210.064, 213.030],
    ["M9", 204.664, 195.750],
    ["M9", 204.664, 200.070],
    ["M9", 204.664, 204.390],
    ["M9", 204.664, 208.710],
    ["M9", 204.664, 213.030],
    ["M9", 199.264, 195.750],
    ["M9", 199.264, 200.070],
    ["M9", 199.264, 204.390],
    ["M9", 199.264, 208.710],
    ["M9", 199.264, 213.030],
    ["M9", 193.864, 195.750],
    ["M9", 193.864, 200.070],
    ["M9", 193.864, 204.390],
    ["M9", 193.864, 208.710],
    ["M9", 193.864, 213.030],
    ["M9", 80.464, 238.950],
    ["M9", 80.464, 243.270],
    ["M9", 80.464, 247.590],
    ["M9", 80.464, 251.910],
    ["M9", 80.464, 256.230],
    ["M9", 75.064, 238.950],
    ["M9", 75.064, 243.270],
    ["M9", 75.064, 247.590],
    ["M9", 75.064, 251.910],
    ["M9", 75.064, 256.230],
    ["M9", 69.664, 238.950],
    ["M9", 69.664, 243.270],
    ["M9", 69.664, 247.590],
    ["M9", 69.664, 251.910],
    ["M9", 69.664, 256.230],
    ["M9", 64.264, 238.950],
    ["M9", 64.264, 243.270],
    ["M9", 64.264, 247.590],
    ["M9", 64.264, 251.910],
    ["M9", 64.264, 256.230],
    ["M9", 166.864, 238.950],
    ["M9", 166.864, 243.270],
    ["M9", 166.864, 247.590],
    ["M9", 166.864, 251.910],
    ["M9", 166.864, 256.230],
    ["M9", 161.464, 238.950],
    ["M9", 161.464, 243.270],
    ["M9", 161.464, 247.590],
    ["M9", 161.464, 251.910],
    ["M9", 161.464, 256.230],
    ["M9", 156.064, 238.950],
    ["M9", 156.064, 243.270],
    ["M9", 156.064, 247.590],
    ["M9", 156.064, 251.910],
    ["M9", 156.064, 256.230],
    ["M9", 150.664, 238.950],
    ["M9", 150.664, 243.270],
    ["M9", 150.664, 247.590],
    ["M9", 150.664, 251.910],
    ["M9", 150.664, 256.230],
    ["M9", 253.264, 238.950],
    ["M9", 253.264, 243.270],
    ["M9", 253.264, 247.590],
    ["M9", 253.264, 251.910],
    ["M9", 253.264, 256.230],
    ["M9", 247.864, 238.950],
    ["M9", 247.864, 243.270],
    ["M9", 247.864, 247.590],
    ["M9", 247.864, 251.910],
    ["M9", 247.864, 256.230],
    ["M9", 242.464, 238.950],
    ["M9", 242.464, 243.270],
    ["M9", 242.464, 247.590],
    ["M9", 242.464, 251.910],
    ["M9", 242.464, 256.230],
    ["M9", 237.064, 238.950],
    ["M9", 237.064, 243.270],
    ["M9", 237.064, 247.590],
    ["M9", 237.064, 251.910],
    ["M9", 237.064, 256.230],
    ["M9", 37.264, 282.150],
    ["M9", 37.264, 286.470],
    ["M9", 37.264, 290.790],
    ["M9", 37.264, 295.110],
    ["M9", 37.264, 299.430],
    ["M9", 31.864, 282.150],
    ["M9", 31.864, 286.470],
    ["M9", 31.864, 290.790],
    ["M9", 31.864, 295.110],
    ["M9", 31.864, 299.430],
    ["M9", 26.464, 282.150],
    ["M9", 26.464, 286.470],
    ["M9", 26.464, 290.790],
    ["M9", 26.464, 295.110],
    ["M9", 26.464, 299.430],
    ["M9", 21.064, 282.150],
    ["M9", 21.064, 286.470],
    ["M9", 21.064, 290.790],
    ["M9", 21.064, 295.110],
    ["M9", 21.064, 299.430],
    ["M9", 123.664, 282.150],
    ["M9", 123.664, 286.470],
    ["M9", 123.664, 290.790],
    ["M9", 123.664, 295.110],
    ["M9", 123.664, 299.430],
    ["M9", 118.264, 282.150],
    ["M9", 118.264, 286.470],
    ["M9", 118.264, 290.790],
    ["M9", 118.264, 295.110],
    ["M9", 118.264, 299.430],
    ["M9", 112.864, 282.150],
    ["M9", 112.864, 286.470],
    ["M9", 112.864, 290.790],
    ["M9", 112.864, 295.110],
    ["M9", 112.864, 299.430],
    ["M9", 107.464, 282.150],
    ["M9", 107.464, 286.470],
    ["M9", 107.464, 290.790],
    ["M9", 107.464, 295.110],
    ["M9", 107.464, 299.430],
    ["M9", 210.064, 282.150],
    ["M9", 210.064, 286.470],
    ["M9", 210.064, 290.790],
    ["M9", 210.064, 295.110],
    ["M9", 210.064, 299.430],
    ["M9", 204.664, 282.150],
    ["M9", 204.664, 286.470],
    ["M9", 204.664, 290.790],
    ["M9", 204.664, 295.110],
    ["M9", 204.664, 299.430],
    ["M9", 199.264, 282.150],
    ["M9", 199.264, 286.470],
    ["M9", 199.264, 290.790],
    ["M9", 199.264, 295.110],
    ["M9", 199.264, 299.430],
    ["M9", 193.864, 282.150],
    ["M9", 193.864, 286.470],
    ["M9", 193.864, 290.790],
    ["M9", 193.864, 295.110],
    ["M9", 193.864, 299.430],
    ["M9", 80.464, 325.350],
    ["M9", 80.464, 329.670],
    ["M9", 80.464, 333.990],
    ["M9", 80.464, 338.310],
    ["M9", 80.464, 342.630],
    ["M9", 75.064, 325.350],
    ["M9", 75.064, 329.670],
    ["M9", 75.064, 333.990],
    ["M9", 75.064, 338.310],
    ["M9", 75.064, 342.630],
    ["M9", 69.664, 325.350],
    ["M9", 69.664, 329.670],
    ["M9", 69.664, 333.990],
    ["M9", 69.664, 338.310],
    ["M9", 69.664, 342.630],
    ["M9", 64.264, 325.350],
    ["M9", 64.264, 329.670],
    ["M9", 64.264, 333.990],
    ["M9", 64.264, 338.310],
    ["M9", 64.264, 342.630],
    ["M9", 166.864, 325.350],
    ["M9", 166.864, 329.670],
    ["M9", 166.864, 333.990],
    ["M9", 166.864, 338.310],
    ["M9", 166.864, 342.630],
    ["M9", 161.464, 325.350],
    ["M9", 161.464, 329.670],
    ["M9", 161.464, 333.990],
    ["M9", 161.464, 338.310],
    ["M9", 161.464, 342.630],
    ["M9", 156.064, 325.350],
    ["M9", 156.064, 329.670],
    ["M9", 156.064, 333.990],
    ["M9", 156.064, 338.310],
    ["M9", 156.064, 342.630],
    ["M9", 150.664, 325.350],
    ["M9", 150.664, 329.670],
    ["M9", 150.664, 333.990],
    ["M9", 150.664, 338.310],
    ["M9", 150.664, 342.630],
    ["M9", 253.264, 325.350],
    ["M9", 253.264, 329.670],
    ["M9", 253.264, 333.990],
    ["M9", 253.264, 338.310],
    ["M9", 253.264, 342.630],
    ["M9", 247.864, 325.350],
    ["M9", 247.864, 329.670],
    ["M9", 247.864, 333.990],
    ["M9", 247.864, 338.310],
    ["M9", 247.864, 342.630],
    ["M9", 242.464, 325.350],
    ["M9", 242.464, 329.670],
    ["M9", 242.464, 333.990],
    ["M9", 242.464, 338.310],
    ["M9", 242.464, 342.630],
    ["M9", 237.064, 325.350],
    ["M9", 237.064, 329.670],
    ["M9", 237.064, 333.990],
    ["M9", 237.064, 338.310],
    ["M9", 237.064, 342.630],
    ["M9", 37.264, 368.550],
    ["M9", 37.264, 372.870],
    ["M9", 37.264, 377.190],
    ["M9", 37.264, 381.510],
    ["M9", 37.264, 385.830],
    ["M9", 31.864, 368.550],
    ["M9", 31.864, 372.870],
    ["M9", 31.864, 377.190],
    ["M9", 31.864, 381.510],
    ["M9", 31.864, 385.830],
    ["M9", 26.464, 368.550],
    ["M9", 26.464, 372.870],
    ["M9", 26.464, 377.190],
    ["M9", 26.464, 381.510],
    ["M9", 26.464, 385.830],
    ["M9", 21.064, 368.550],
    ["M9", 21.064, 372.870],
    ["M9", 21.064, 377.190],
    ["M9", 21.064, 381.510],
    ["M9", 21.064, 385.830],
    ["M9", 123.664, 368.550],
    ["M9", 123.664, 372.870],
    ["M9", 123.664, 377.190],
    ["M9", 123.664, 381.510],
    ["M9", 123.664, 385.830],
    ["M9", 118.264, 368.550],
    ["M9", 118.264, 372.870],
    ["M9", 118.264, 377.190],
    ["M9", 118.264, 381.510],
    ["M9", 118.264, 385.830],
    ["M9", 112.864, 368.550],
    ["M9", 112.864, 372.870],
    ["M9", 112.864, 377.190],
    ["M9", 112.864, 381.510],
    ["M9", 112.864, 385.830],
    ["M9", 107.464, 368.550],
    ["M9", 107.464, 372.870],
    ["M9", 107.464, 377.190],
    ["M9", 107.464, 381.510],
    ["M9", 107.464, 385.830],
    ["M9", 210.064, 368.550],
    ["M9", 210.064, 372.870],
    ["M9", 210.064, 377.190],
    ["M9", 210.064, 381.510],
    ["M9", 210.064, 385.830],
    ["M9", 204.664, 368.550],
    ["M9", 204.664, 372.870],
    ["M9", 204.664, 377.190],
    ["M9", 204.664, 381.510],
    ["M9", 204.664, 385.830],
    ["M9", 199.264, 368.550],
    ["M9", 199.264, 372.870],
    ["M9", 199.264, 377.190],
    ["M9", 199.264, 381.510],
    ["M9", 199.264, 385.830],
    ["M9", 193.864, 368.550],
    ["M9", 193.864, 372.870],
    ["M9", 193.864, 377.190],
    ["M9", 193.864, 381.510],
    ["M9", 193.864, 385.830],
    ["M9", 80.464, 411.750],
    ["M9", 80.464, 416.070],
    ["M9", 80.464, 420.390],
    ["M9", 80.464, 424.710],
    ["M9", 80.464, 429.030],
    ["M9", 75.064, 411.750],
    ["M9", 75.064, 416.070],
    ["M9", 75.064, 420.390],
    ["M9", 75.064, 424.710],
    ["M9", 75.064, 429.030],
    ["M9", 69.664, 411.750],
    ["M9", 69.664, 416.070],
    ["M9", 69.664, 420.390],
    ["M9", 69.664, 424.710],
    ["M9", 69.664, 429.030],
    ["M9", 64.264, 411.750],
    ["M9", 64.264, 416.070],
    ["M9", 64.264, 420.390],
    ["M9", 64.264, 424.710],
    ["M9", 64.264, 429.030],
    ["M9", 166.864, 411.750],
    ["M9", 166.864, 416.070],
    ["M9", 166.864, 420.390],
    ["M9", 166.864, 424.710],
    ["M9", 166.864, 429.030],
    ["M9", 161.464, 411.750],
    ["M9", 161.464, 416.070],
    ["M9", 161.464, 420.390],
    ["M9", 161.464, 424.710],
    ["M9", 161.464, 429.030],
    ["M9", 156.064, 411.750],
    ["M9", 156.064, 416.070],
    ["M9", 156.064, 420.390],
    ["M9", 156.064, 424.710],
    ["M9", 156.064, 429.030],
    ["M9", 150.664, 411.750],
    ["M9", 150.664, 416.070],
    ["M9", 150.664, 420.390],
    ["M9", 150.664, 424.710],
    ["M9", 150.664, 429.030],
    ["M9", 253.264, 411.750],
    ["M9", 253.264, 416.070],
    ["M9", 253.264, 420.390],
    ["M9", 253.264, 424.710],
    ["M9", 253.264, 429.030],
    ["M9", 247.864, 411.750],
    ["M9", 247.864, 416.070],
    ["M9", 247.864, 420.390],
    ["M9", 247.864, 424.710],
    ["M9", 247.864, 429.030],
    ["M9", 242.464, 411.750],
    ["M9", 242.464, 416.070],
    ["M9", 242.464, 420.390],
    ["M9", 242.464, 424.710],
    ["M9", 242.464, 429.030],
    ["M9", 237.064, 411.750],
    ["M9", 237.064, 416.070],
    ["M9", 237.064, 420.390],
    ["M9", 237.064, 424.710],
    ["M9", 237.064, 429.030],
]
# VSS: 30 pads, straps under each: 4
sources.VSS = [
    ["M9", 83.264, 22.950],
    ["M9", 83.264, 27.270],
    ["M9", 83.264, 31.590],
    ["M9", 83.264, 35.910],
    ["M9", 83.264, 40.230],
    ["M9", 77.864, 22.950],
    ["M9", 77.864, 27.270],
    ["M9", 77.864, 31.590],
    ["M9", 77.864, 35.910],
    ["M9", 77.864, 40.230],
    ["M9", 72.464, 22.950],
    ["M9", 72.464, 27.270],
    ["M9", 72.464, 31.590],
    ["M9", 72.464, 35.910],
    ["M9", 72.464, 40.230],
    ["M9", 67.064, 22.950],
    ["M9", 67.064, 27.270],
    ["M9", 67.064, 31.590],
    ["M9", 67.064, 35.910],
    ["M9", 67.064, 40.230],
    ["M9", 169.664, 22.950],
    ["M9", 169.664, 27.270],
    ["M9", 169.664, 31.590],
    ["M9", 169.664, 35.910],
    ["M9", 169.664, 40.230],
    ["M9", 164.264, 22.950],
    ["M9", 164.264, 27.270],
    ["M9", 164.264, 31.590],
    ["M9", 164.264, 35.910],
    ["M9", 164.264, 40.230],
    ["M9", 158.864, 22.950],
    ["M9", 158.864, 27.270],
    ["M9", 158.864, 31.590],
    ["M9", 158.864, 35.910],
    ["M9", 158.864, 40.230],
    ["M9", 153.464, 22.950],
    ["M9", 153.464, 27.270],
    ["M9", 153.464, 31.590],
    ["M9", 153.464, 35.910],
    ["M9", 153.464, 40.230],
    ["M9", 256.064, 22.950],
    ["M9", 256.064, 27.270],
    ["M9", 256.064, 31.590],
    ["M9", 256.064, 35.910],
    ["M9", 256.064, 40.230],
    ["M9", 250.664, 22.950],
    ["M9", 250.664, 27.270],
    ["M9", 250.664, 31.590],
    ["M9", 250.664, 35.910],
    ["M9", 250.664, 40.230],
    ["M9", 245.264, 22.950],
    ["M9", 245.264, 27.270],
    ["M9", 245.264, 31.590],
    ["M9", 245.264, 35.910],
    ["M9", 245.264, 40.230],
    ["M9", 239.864, 22.950],
    ["M9", 239.864, 27.270],
    ["M9", 239.864, 31.590],
    ["M9", 239.864, 35.910],
    ["M9", 239.864, 40.230],
    ["M9", 40.064, 66.150],
    ["M9", 40.064, 70.470],
    ["M9", 40.064, 74.790],
    ["M9", 40.064, 79.110],
    ["M9", 40.064, 83.430],
    ["M9", 34.664, 66.150],
    ["M9", 34.664, 70.470],
    ["M9", 34.664, 74.790],
    ["M9", 34.664, 79.110],
    ["M9", 34.664, 83.430],
    ["M9", 29.264, 66.150],
    ["M9", 29.264, 70.470],
    ["M9", 29.264, 74.790],
    ["M9", 29.264, 79.110],
    ["M9", 29.264, 83.430],
    ["M9", 23.864, 66.150],
    ["M9", 23.864, 70.470],
    ["M9", 23.864, 74.790],
    ["M9", 23.864, 79.110],
    ["M9", 23.864, 83.430],
    ["M9", 126.464, 66.150],
    ["M9", 126.464, 70.470],
    ["M9", 126.464, 74.790],
    ["M9", 126.464, 79.110],
    ["M9", 126.464, 83.430],
    ["M9", 121.064, 66.150],
    ["M9", 121.064, 70.470],
    ["M9", 121.064, 74.790],
    ["M9", 121.064, 79.110],
    ["M9", 121.064, 83.430],
    ["M9", 115.664, 66.150],
    ["M9", 115.664, 70.470],
    ["M9", 115.664, 74.790],
    ["M9", 115.664, 79.110],
    ["M9", 115.664, 83.430],
    ["M9", 110.264, 66.150],
    ["M9", 110.264, 70.470],
    ["M9", 110.264, 74.790],
    ["M9", 110.264, 79.110],
    ["M9", 110.264, 83.430],
    ["M9", 212.864, 66.150],
    ["M9", 212.864, 70.470],
    ["M9", 212.864, 74.790],
    ["M9", 212.864, 79.110],
    ["M9", 212.864, 83.430],
    ["M9", 207.464, 66.150],
    ["M9", 207.464, 70.470],
    ["M9", 207.464, 74.790],
    ["M9", 207.464, 79.110],
    ["M9", 207.464, 83.430],
    ["M9", 202.064, 66.150],
    ["M9", 202.064, 70.470],
    ["M9", 202.064, 74.790],
    ["M9", 202.064, 79.110],
    ["M9", 202.064, 83.430],
    ["M9", 196.664, 66.150],
    ["M9", 196.664, 70.470],
    ["M9", 196.664, 74.790],
    ["M9", 196.664, 79.110],
    ["M9", 196.664, 83.430],
    ["M9", 83.264, 109.350],
    ["M9", 83.264, 113.670],
    ["M9", 83.264, 117.990],
    ["M9", 83.264, 122.310],
    ["M9", 83.264, 126.630],
    ["M9", 77.864, 109.350],
    ["M9", 77.864, 113.670],
    ["M9", 77.864, 117.990],
    ["M9", 77.864, 122.310],
    ["M9", 77.864, 126.630],
    ["M9", 72.464, 109.350],
    ["M9", 72.464, 113.670],
    ["M9", 72.464, 117.990],
    ["M9", 72.464, 122.310],
    ["M9", 72.464, 126.630],
    ["M9", 67.064, 109.350],
    ["M9", 67.064, 113.670],
    ["M9", 67.064, 117.990],
    ["M9", 67.064, 122.310],
    ["M9", 67.064, 126.630],
    ["M9", 169.664, 109.350],
    ["M9", 169.664, 113.670],
    ["M9", 169.664, 117.990],
    ["M9", 169.664, 122.310],
    ["M9", 169.664, 126.630],
    ["M9", 164.264, 109.350],
    ["M9", 164.264, 113.670],
    ["M9", 164.264, 117.990],
    ["M9", 164.264, 122.310],
    ["M9", 164.264, 126.630],
    ["M9", 158.864, 109.350],
    ["M9", 158.864, 113.670],
    ["M9", 158.864, 117.990],
    ["M9", 158.864, 122.310],
    ["M9", 158.864, 126.630],
    ["M9", 153.464, 109.350],
    ["M9", 153.464, 113.670],
    ["M9", 153.464, 117.990],
    ["M9", 153.464, 122.310],
    ["M9", 153.464, 126.630],
    ["M9", 256.064, 109.350],
    ["M9", 256.064, 113.670],
    ["M9", 256.064, 117.990],
    ["M9", 256.064, 122.310],
    ["M9", 256.064, 126.630],
    ["M9", 250.664, 109.350],
    ["M9", 250.664, 113.670],
    ["M9", 250.664, 117.990],
    ["M9", 250.664, 122.310],
    ["M9", 250.664, 126.630],
    ["M9", 245.264, 109.350],
    ["M9", 245.264, 113.670],
    ["M9", 245.264, 117.990],
    ["M9", 245.264, 122.310],
    ["M9", 245.264, 126.630],
    ["M9", 239.864, 109.350],
    ["M9", 239.864, 113.670],
    ["M9", 239.864, 117.990],
    ["M9", 239.864, 122.310],
    ["M9", 239.864, 126.630],
    ["M9", 40.064, 152.550],
    ["M9", 40.064, 156.870],
    ["M9", 40.064, 161.190],
    ["M9", 40.064, 165.510],
    ["M9", 40.064, 169.830],
    ["M9", 34.664, 152.550],
    ["M9", 34.664, 156.870],
    ["M9", 34.664, 161.190],
    ["M9", 34.664, 165.510],
    ["M9", 34.664, 169.830],
    ["M9", 29.264, 152.550],
    ["M9", 29.264, 156.870],
    ["M9", 29.264, 161.190],
    ["M9", 29.264, 165.510],
    ["M9", 29.264, 169.830],
    ["M9", 23.864, 152.550],
    ["M9", 23.864, 156.870],
    ["M9", 23.864, 161.190],
    ["M9", 23.864, 165.510],
    ["M9", 23.864, 169.830],
    ["M9", 126.464, 152.550],
    ["M9", 126.464, 156.870],
    ["M9", 126.464, 161.190],
    ["M9", 126.464, 165.510],
    ["M9", 126.464, 169.830],
    ["M9", 121.064, 152.550],
    ["M9", 121.064, 156.870],
    ["M9", 121.064, 161.190],
    ["M9", 121.064, 165.510],
    ["M9", 121.064, 169.830],
    ["M9", 115.664, 152.550],
    ["M9", 115.664, 156.870],
    ["M9", 115.664, 161.190],
    ["M9", 115.664, 165.510],
    ["M9", 115.664, 169.830],
    ["M9", 110.264, 152.550],
    ["M9", 110.264, 156.870],
    ["M9", 110.264, 161.190],
    ["M9", 110.264, 165.510],
    ["M9", 110.264, 169.830],
    ["M9", 212.864, 152.550],
    ["M9", 212.864, 156.870],
    ["M9", 212.864, 161.190],
    ["M9", 212.864, 165.510],
    ["M9", 212.864, 169.830],
    ["M9", 207.464, 152.550],
    ["M9", 207.464, 156.870],
    ["M9", 207.464, 161.190],
    ["M9", 207.464, 165.510],
    ["M9", 207.464, 169.830],
    ["M9", 202.064, 152.550],
    ["M9", 202.064, 156.870],
    ["M9", 202.064, 161.190],
    ["M9", 202.064, 165.510],
    ["M9", 202.064, 169.830],
    ["M9", 196.664, 152.550],
    ["M9", 196.664, 156.870],
    ["M9", 196.664, 161.190],
    ["M9", 196.664, 165.510],
    ["M9", 196.664, 169.830],
    ["M9", 83.264, 195.750],
    ["M9", 83.264, 200.070],
    ["M9", 83.264, 204.390],
    ["M9", 83.264, 208.710],
    ["M9", 83.264, 213.030],
    ["M9", 77.864, 195.750],
    ["M9", 77.864, 200.070],
    ["M9", 77.864, 204.390],
    ["M9", 77.864, 208.710],
    ["M9", 77.864, 213.030],
    ["M9", 72.464, 195.750],
    ["M9", 72.464, 200.070],
    ["M9", 72.464, 204.390],
    ["M9", 72.464, 208.710],
    ["M9", 72.464, 213.030],
    ["M9", 67.064, 195.750],
    ["M9", 67.064, 200.070],
    ["M9", 67.064, 204.390],
    ["M9", 67.064, 208.710],
    ["M9", 67.064, 213.030],
    ["M9", 169.664, 195.750],
    ["M9", 169.664, 200.070],
    ["M9", 169.664, 204.390],
    ["M9", 169.664, 208.710],
    ["M9", 169.664, 213.030],
    ["M9", 164.264, 195.750],
    ["M9", 164.264, 200.070],
    ["M9", 164.264, 204.390],
    ["M9", 164.264, 208.710],
    ["M9", 164.264, 213.030],
    ["M9", 158.864, 195.750],
    ["M9", 158.864, 200.070],
    ["M9", 158.864, 204.390],
    ["M9", 158.864, 208.710],
    ["M9", 158.864, 213.030],
    ["M9", 153.464, 195.750],
    ["M9", 153.464, 200.070],
    ["M9", 153.464, 204.390],
    ["M9", 153.464, 208.710],
    ["M9", 153.464, 213.030],
    ["M9", 256.064, 195.750],
    ["M9", 256.064, 200.070],
    ["M9", 256.064, 204.390],
    ["M9", 256.064, 208.710],
    ["M9", 256.064, 213.030],
    ["M9", 250.664, 195.750],
    ["M9", 250.664, 200.070],
    ["M9", 250.664, 204.390],
    ["M9", 250.664, 208.710],
    ["M9", 250.664, 213.030],
    ["M9", 245.264, 195.750],
    ["M9", 245.264, 200.070],
    ["M9", 245.264, 204.390],
    ["M9", 245.264, 208.710],
    ["M9", 245.264, 213.030],
    ["M9", 239.864, 195.750],
    ["M9", 239.864, 200.070],
    ["M9", 239.864, 204.390],
    ["M9", 239.864, 208.710],
    ["M9", 239.864, 213.030],
    ["M9", 40.064, 238.950],
    ["M9", 40.064, 243.270],
    ["M9", 40.064, 247.590],
    ["M9", 40.064, 251.910],
    ["M9", 40.064, 256.230],
    ["M9", 34.664, 238.950],
    ["M9", 34.664, 243.270],
    ["M9", 34.664, 247.590],
    ["M9", 34.664, 251.910],
    ["M9", 34.664, 256.230],
    ["M9", 29.264, 238.950],
    ["M9", 29.264, 243.270],
    ["M9", 29.264, 247.590],
    ["M9", 29.264, 251.910],
    ["M9", 29.264, 256.230],
    ["M9", 23.864, 238.950],
    ["M9", 23.864, 243.270],
    ["M9", 23.864, 247.590],
    ["M9", 23.864, 251.910],
    ["M9", 23.864, 256.230],
    ["M9", 126.464, 238.950],
    ["M9", 126.464, 243.270],
    ["M9", 126.464, 247.590],
    ["M9", 126.464, 251.910],
    ["M9", 126.464, 256.230],
    ["M9", 121.064, 238.950],
    ["M9", 121.064, 243.270],
    ["M9", 121.064, 247.590],
    ["M9", 121.064, 251.910],
    ["M9", 121.064, 256.230],
    ["M9", 115.664, 238.950],
    ["M9", 115.664, 243.270],
    ["M9", 115.664, 247.590],
    ["M9", 115.664, 251.910],
    ["M9", 115.664, 256.230],
    ["M9", 110.264, 238.950],
    ["M9", 110.264, 243.270],
    ["M9", 110.264, 247.590],
    ["M9", 110.264, 251.910],
    ["M9", 110.264, 256.230],
    ["M9", 212.864, 238.950],
    ["M9", 212.864, 243.270],
    ["M9", 212.864, 247.590],
    ["M9", 212.864, 251.910],
    ["M9", 212.864, 256.230],
    ["M9", 207.464, 238.950],
    ["M9", 207.464, 243.270],
    ["M9", 207.464, 247.590],
    ["M9", 207.464, 251.910],
    ["M9", 207.464, 256.230],
    ["M9", 202.064, 238.950],
    ["M9", 202.064, 243.270],
    ["M9", 202.064, 247.590],
    ["M9", 202.064, 251.910],
    ["M9", 202.064, 256.230],
    ["M9", 196.664, 238.950],
    ["M9", 196.664, 243.270],
    ["M9", 196.664, 247.590],
    ["M9", 196.664, 251.910],
    ["M9", 196.664, 256.230],
    ["M9", 83.264, 282.150],
    ["M9", 83.264, 286.470],
    ["M9", 83.264, 290.790],
    ["M9", 83.264, 295.110],
    ["M9", 83.264, 299.430],
    ["M9", 77.864, 282.150],
    ["M9", 77.864, 286.470],
    ["M9", 77.864, 290.790],
    ["M9", 77.864, 295.110],
    ["M9", 77.864, 299.430],
    ["M9", 72.464, 282.150],
    ["M9", 72.464, 286.470],
    ["M9", 72.464, 290.790],
    ["M9", 72.464, 295.110],
    ["M9", 72.464, 299.430],
    ["M9", 67.064, 282.150],
    ["M9", 67.064, 286.470],
    ["M9", 67.064, 290.790],
    ["M9", 67.064, 295.110],
    ["M9", 67.064, 299.430],
    ["M9", 169.664, 282.150],
    ["M9", 169.664, 286.470],
    ["M9", 169.664, 290.790],
    ["M9", 169.664, 295.110],
    ["M9", 169.664, 299.430],
    ["M9", 164.264, 282.150],
    ["M9", 164.264, 286.470],
    ["M9", 164.264, 290.790],
    ["M9", 164.264, 295.110],
    ["M9", 164.264, 299.430],
    ["M9", 158.864, 282.150],
    ["M9", 158.864, 286.470],
    ["M9", 158.864, 290.790],
    ["M9", 158.864, 295.110],
    ["M9", 158.864, 299.430],
    ["M9", 153.464, 282.150],
    ["M9", 153.464, 286.470],
    ["M9", 153.464, 290.790],
    ["M9", 153.464, 295.110],
    ["M9", 153.464, 299.430],
    ["M9", 256.064, 282.150],
    ["M9", 256.064, 286.470],
    ["M9", 256.064, 290.790],
    ["M9", 256.064, 295.110],
    ["M9", 256.064, 299.430],
    ["M9", 250.664, 282.150],
    ["M9", 250.664, 286.470],
    ["M9", 250.664, 290.790],
    ["M9", 250.664, 295.110],
    ["M9", 250.664, 299.430],
    ["M9", 245.264, 282.150],
    ["M9", 245.264, 286.470],
    ["M9", 245.264, 290.790],
    ["M9", 245.264, 295.110],
    ["M9", 245.264, 299.430],
    ["M9", 239.864, 282.150],
    ["M9", 239.864, 286.470],
    ["M9", 239.864, 290.790],
    ["M9", 239.864, 295.110],
    ["M9", 239.864, 299.430],
    ["M9", 40.064, 325.350],
    ["M9", 40.064, 329.670],
    ["M9", 40.064, 333.990],
    ["M9", 40.064, 338.310],
    ["M9", 40.064, 342.630],
    ["M9", 34.664, 325.350],
    ["M9", 34.664, 329.670],
    ["M9", 34.664, 333.990],
    ["M9", 34.664, 338.310],
    ["M9", 34.664, 342.630],
    ["M9", 29.264, 325.350],
    ["M9", 29.264, 329.670],
    ["M9", 29.264, 333.990],
    ["M9", 29.264, 338.310],
    ["M9", 29.264, 342.630],
    ["M9", 23.864, 325.350],
    ["M9", 23.864, 329.670],
    ["M9", 23.864, 333.990],
    ["M9", 23.864, 338.310],
    ["M9", 23.864, 342.630],
    ["M9", 126.464, 325.350],
    ["M9", 126.464, 329.670],
    ["M9", 126.464, 333.990],
    ["M9", 126.464, 338.310],
    ["M9", 126.464, 342.630],
    ["M9", 121.064, 325.350],
    ["M9", 121.064, 329.670],
    ["M9", 121.064, 333.990],
    ["M9", 121.064, 338.310],
    ["M9", 121.064, 342.630],
    ["M9", 115.664, 325.350],
    ["M9", 115.664, 329.670],
    ["M9", 115.664, 333.990],
    ["M9", 115.664, 338.310],
    ["M9", 115.664, 342.630],
    ["M9", 110.264, 325.350],
    ["M9", 110.264, 329.670],
    ["M9", 110.264, 333.990],
    ["M9", 110.264, 338.310],
    ["M9", 110.264, 342.630],
    ["M9", 212.864, 325.350],
    ["M9", 212.864, 329.670],
    ["M9", 212.864, 333.990],
    ["M9", 212.864, 338.310],
    ["M9", 212.864, 342.630],
    ["M9", 207.464, 325.350],
    ["M9", 207.464, 329.670],
    ["M9", 207.464, 333.990],
    ["M9", 207.464, 338.310],
    ["M9", 207.464, 342.630],
    ["M9", 202.064, 325.350],
    ["M9", 202.064, 329.670],
    ["M9", 202.064, 333.990],
    ["M9", 202.064, 338.310],
    ["M9", 202.064, 342.630],
    ["M9", 196.664, 325.350],
    ["M9", 196.664, 329.670],
    ["M9", 196.664, 333.990],
    ["M9", 196.664, 338.310],
    ["M9", 196.664, 342.630],
    ["M9", 83.264, 368.550],
    ["M9", 83.264, 372.870],
    ["M9", 83.264, 377.190],
    ["M9", 83.264, 381.510],
    ["M9", 83.264, 385.830],
    ["M9", 77.864, 368.550],
    ["M9", 77.864, 372.870],
    ["M9", 77.864, 377.190],
    ["M9", 77.864, 381.510],
    ["M9", 77.864, 385.830],
    ["M9", 72.464, 368.550],
    ["M9", 72.464, 372.870],
    ["M9", 72.464, 377.190],
    ["M9", 72.464, 381.510],
    ["M9", 72.464, 385.830],
    ["M9", 67.064, 368.550],
    ["M9", 67.064, 372.870],
    ["M9", 67.064, 377.190],
    ["M9", 67.064, 381.510],
    ["M9", 67.064, 385.830],
    ["M9", 169.664, 368.550],
    ["M9", 169.664, 372.870],
    ["M9", 169.664, 377.190],
    ["M9", 169.664, 381.510],
    ["M9", 169.664, 385.830],
    ["M9", 164.264, 368.550],
    ["M9", 164.264, 372.870],
    ["M9", 164.264, 377.190],
    ["M9", 164.264, 381.510],
    ["M9", 164.264, 385.830],
    ["M9", 158.864, 368.550],
    ["M9", 158.864, 372.870],
    ["M9", 158.864, 377.190],
    ["M9", 158.864, 381.510],
    ["M9", 158.864, 385.830],
    ["M9", 153.464, 368.550],
    ["M9", 153.464, 372.870],
    ["M9", 153.464, 377.190],
    ["M9", 153.464, 381.510],
    ["M9", 153.464, 385.830],
    ["M9", 256.064, 368.550],
    ["M9", 256.064, 372.870],
    ["M9", 256.064, 377.190],
    ["M9", 256.064, 381.510],
    ["M9", 256.064, 385.830],
    ["M9", 250.664, 368.550],
    ["M9", 250.664, 372.870],
    ["M9", 250.664, 377.190],
    ["M9", 250.664, 381.510],
    ["M9", 250.664, 385.830],
    ["M9", 245.264, 368.550],
    ["M9", 245.264, 372.870],
    ["M9", 245.264, 377.190],
    ["M9", 245.264, 381.510],
    ["M9", 245.264, 385.830],
    ["M9", 239.864, 368.550],
    ["M9", 239.864, 372.870],
    ["M9", 239.864, 377.190],
    ["M9", 239.864, 381.510],
    ["M9", 239.864, 385.830],
    ["M9", 40.064, 411.750],
    ["M9", 40.064, 416.070],
    ["M9", 40.064, 420.390],
    ["M9", 40.064, 424.710],
    ["M9", 40.064, 429.030],
    ["M9", 34.664, 411.750],
    ["M9", 34.664, 416.070],
    ["M9", 34.664, 420.390],
    ["M9", 34.664, 424.710],
    ["M9", 34.664, 429.030],
    ["M9", 29.264, 411.750],
    ["M9", 29.264, 416.070],
    ["M9", 29.264, 420.390],
    ["M9", 29.264, 424.710],
    ["M9", 29.264, 429.030],
    ["M9", 23.864, 411.750],
    ["M9", 23.864, 416.070],
    ["M9", 23.864, 420.390],
    ["M9", 23.864, 424.710],
    ["M9", 23.864, 429.030],
    ["M9", 126.464, 411.750],
    ["M9", 126.464, 416.070],
    ["M9", 126.464, 420.390],
    ["M9", 126.464, 424.710],
    ["M9", 126.464, 429.030],
    ["M9", 121.064, 411.750],
    ["M9", 121.064, 416.070],
    ["M9", 121.064, 420.390],
    ["M9", 121.064, 424.710],
    ["M9", 121.064, 429.030],
    ["M9", 115.664, 411.750],
    ["M9", 115.664, 416.070],
    ["M9", 115.664, 420.390],
    ["M9", 115.664, 424.710],
    ["M9", 115.664, 429.030],
    ["M9", 110.264, 411.750],
    ["M9", 110.264, 416.070],
    ["M9", 110.264, 420.390],
    ["M9", 110.264, 424.710],
    ["M9", 110.264, 429.030],
    ["M9", 212.864, 411.750],
    ["M9", 212.864, 416.070],
    ["M9", 212.864, 420.390],
    ["M9", 212.864, 424.710],
    ["M9", 212.864, 429.030],
    ["M9", 207.464, 411.750],
    ["M9", 207.464, 416.070],
    ["M9", 207.464, 420.390],
    ["M9", 207.464, 424.710],
    ["M9", 207.464, 429.030],
    ["M9", 202.064, 411.750],
    ["M9", 202.064, 416.070],
    ["M9", 202.064, 420.390],
    ["M9", 202.064, 424.710],
    ["M9", 202.064, 429.030],
    ["M9", 196.664, 411.750],
    ["M9", 196.664, 416.070],
    ["M9", 196.664, 420.390],
    ["M9", 196.664, 424.710],
    ["M9", 196.664, 429.030],
]
