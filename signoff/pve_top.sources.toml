# Written by scripts/power_sources.tcl from 4_pdn.odb: do not edit.
# Die 274.860 x 441.180 um, bumps at 43.2 um as a checkerboard of VDD and VSS, 21.6 um pads,
# columns moved by -0.756 um onto the middle of a strap pair, 5 points on each M9 strap of the pad's net under the pad.
[power]
# VDD: 30 pads, straps under each: 4
sources.VDD = [
    ["M9", 35.374, 17.550],
    ["M9", 35.374, 21.870],
    ["M9", 35.374, 26.190],
    ["M9", 35.374, 30.510],
    ["M9", 35.374, 34.830],
    ["M9", 29.974, 17.550],
    ["M9", 29.974, 21.870],
    ["M9", 29.974, 26.190],
    ["M9", 29.974, 30.510],
    ["M9", 29.974, 34.830],
    ["M9", 24.574, 17.550],
    ["M9", 24.574, 21.870],
    ["M9", 24.574, 26.190],
    ["M9", 24.574, 30.510],
    ["M9", 24.574, 34.830],
    ["M9", 19.174, 17.550],
    ["M9", 19.174, 21.870],
    ["M9", 19.174, 26.190],
    ["M9", 19.174, 30.510],
    ["M9", 19.174, 34.830],
    ["M9", 121.774, 17.550],
    ["M9", 121.774, 21.870],
    ["M9", 121.774, 26.190],
    ["M9", 121.774, 30.510],
    ["M9", 121.774, 34.830],
    ["M9", 116.374, 17.550],
    ["M9", 116.374, 21.870],
    ["M9", 116.374, 26.190],
    ["M9", 116.374, 30.510],
    ["M9", 116.374, 34.830],
    ["M9", 110.974, 17.550],
    ["M9", 110.974, 21.870],
    ["M9", 110.974, 26.190],
    ["M9", 110.974, 30.510],
    ["M9", 110.974, 34.830],
    ["M9", 105.574, 17.550],
    ["M9", 105.574, 21.870],
    ["M9", 105.574, 26.190],
    ["M9", 105.574, 30.510],
    ["M9", 105.574, 34.830],
    ["M9", 208.174, 17.550],
    ["M9", 208.174, 21.870],
    ["M9", 208.174, 26.190],
    ["M9", 208.174, 30.510],
    ["M9", 208.174, 34.830],
    ["M9", 202.774, 17.550],
    ["M9", 202.774, 21.870],
    ["M9", 202.774, 26.190],
    ["M9", 202.774, 30.510],
    ["M9", 202.774, 34.830],
    ["M9", 197.374, 17.550],
    ["M9", 197.374, 21.870],
    ["M9", 197.374, 26.190],
    ["M9", 197.374, 30.510],
    ["M9", 197.374, 34.830],
    ["M9", 191.974, 17.550],
    ["M9", 191.974, 21.870],
    ["M9", 191.974, 26.190],
    ["M9", 191.974, 30.510],
    ["M9", 191.974, 34.830],
    ["M9", 78.574, 60.750],
    ["M9", 78.574, 65.070],
    ["M9", 78.574, 69.390],
    ["M9", 78.574, 73.710],
    ["M9", 78.574, 78.030],
    ["M9", 73.174, 60.750],
    ["M9", 73.174, 65.070],
    ["M9", 73.174, 69.390],
    ["M9", 73.174, 73.710],
    ["M9", 73.174, 78.030],
    ["M9", 67.774, 60.750],
    ["M9", 67.774, 65.070],
    ["M9", 67.774, 69.390],
    ["M9", 67.774, 73.710],
    ["M9", 67.774, 78.030],
    ["M9", 62.374, 60.750],
    ["M9", 62.374, 65.070],
    ["M9", 62.374, 69.390],
    ["M9", 62.374, 73.710],
    ["M9", 62.374, 78.030],
    ["M9", 164.974, 60.750],
    ["M9", 164.974, 65.070],
    ["M9", 164.974, 69.390],
    ["M9", 164.974, 73.710],
    ["M9", 164.974, 78.030],
    ["M9", 159.574, 60.750],
    ["M9", 159.574, 65.070],
    ["M9", 159.574, 69.390],
    ["M9", 159.574, 73.710],
    ["M9", 159.574, 78.030],
    ["M9", 154.174, 60.750],
    ["M9", 154.174, 65.070],
    ["M9", 154.174, 69.390],
    ["M9", 154.174, 73.710],
    ["M9", 154.174, 78.030],
    ["M9", 148.774, 60.750],
    ["M9", 148.774, 65.070],
    ["M9", 148.774, 69.390],
    ["M9", 148.774, 73.710],
    ["M9", 148.774, 78.030],
    ["M9", 251.374, 60.750],
    ["M9", 251.374, 65.070],
    ["M9", 251.374, 69.390],
    ["M9", 251.374, 73.710],
    ["M9", 251.374, 78.030],
    ["M9", 245.974, 60.750],
    ["M9", 245.974, 65.070],
    ["M9", 245.974, 69.390],
    ["M9", 245.974, 73.710],
    ["M9", 245.974, 78.030],
    ["M9", 240.574, 60.750],
    ["M9", 240.574, 65.070],
    ["M9", 240.574, 69.390],
    ["M9", 240.574, 73.710],
    ["M9", 240.574, 78.030],
    ["M9", 235.174, 60.750],
    ["M9", 235.174, 65.070],
    ["M9", 235.174, 69.390],
    ["M9", 235.174, 73.710],
    ["M9", 235.174, 78.030],
    ["M9", 35.374, 103.950],
    ["M9", 35.374, 108.270],
    ["M9", 35.374, 112.590],
    ["M9", 35.374, 116.910],
    ["M9", 35.374, 121.230],
    ["M9", 29.974, 103.950],
    ["M9", 29.974, 108.270],
    ["M9", 29.974, 112.590],
    ["M9", 29.974, 116.910],
    ["M9", 29.974, 121.230],
    ["M9", 24.574, 103.950],
    ["M9", 24.574, 108.270],
    ["M9", 24.574, 112.590],
    ["M9", 24.574, 116.910],
    ["M9", 24.574, 121.230],
    ["M9", 19.174, 103.950],
    ["M9", 19.174, 108.270],
    ["M9", 19.174, 112.590],
    ["M9", 19.174, 116.910],
    ["M9", 19.174, 121.230],
    ["M9", 121.774, 103.950],
    ["M9", 121.774, 108.270],
    ["M9", 121.774, 112.590],
    ["M9", 121.774, 116.910],
    ["M9", 121.774, 121.230],
    ["M9", 116.374, 103.950],
    ["M9", 116.374, 108.270],
    ["M9", 116.374, 112.590],
    ["M9", 116.374, 116.910],
    ["M9", 116.374, 121.230],
    ["M9", 110.974, 103.950],
    ["M9", 110.974, 108.270],
    ["M9", 110.974, 112.590],
    ["M9", 110.974, 116.910],
    ["M9", 110.974, 121.230],
    ["M9", 105.574, 103.950],
    ["M9", 105.574, 108.270],
    ["M9", 105.574, 112.590],
    ["M9", 105.574, 116.910],
    ["M9", 105.574, 121.230],
    ["M9", 208.174, 103.950],
    ["M9", 208.174, 108.270],
    ["M9", 208.174, 112.590],
    ["M9", 208.174, 116.910],
    ["M9", 208.174, 121.230],
    ["M9", 202.774, 103.950],
    ["M9", 202.774, 108.270],
    ["M9", 202.774, 112.590],
    ["M9", 202.774, 116.910],
    ["M9", 202.774, 121.230],
    ["M9", 197.374, 103.950],
    ["M9", 197.374, 108.270],
    ["M9", 197.374, 112.590],
    ["M9", 197.374, 116.910],
    ["M9", 197.374, 121.230],
    ["M9", 191.974, 103.950],
    ["M9", 191.974, 108.270],
    ["M9", 191.974, 112.590],
    ["M9", 191.974, 116.910],
    ["M9", 191.974, 121.230],
    ["M9", 78.574, 147.150],
    ["M9", 78.574, 151.470],
    ["M9", 78.574, 155.790],
    ["M9", 78.574, 160.110],
    ["M9", 78.574, 164.430],
    ["M9", 73.174, 147.150],
    ["M9", 73.174, 151.470],
    ["M9", 73.174, 155.790],
    ["M9", 73.174, 160.110],
    ["M9", 73.174, 164.430],
    ["M9", 67.774, 147.150],
    ["M9", 67.774, 151.470],
    ["M9", 67.774, 155.790],
    ["M9", 67.774, 160.110],
    ["M9", 67.774, 164.430],
    ["M9", 62.374, 147.150],
    ["M9", 62.374, 151.470],
    ["M9", 62.374, 155.790],
    ["M9", 62.374, 160.110],
    ["M9", 62.374, 164.430],
    ["M9", 164.974, 147.150],
    ["M9", 164.974, 151.470],
    ["M9", 164.974, 155.790],
    ["M9", 164.974, 160.110],
    ["M9", 164.974, 164.430],
    ["M9", 159.574, 147.150],
    ["M9", 159.574, 151.470],
    ["M9", 159.574, 155.790],
    ["M9", 159.574, 160.110],
    ["M9", 159.574, 164.430],
    ["M9", 154.174, 147.150],
    ["M9", 154.174, 151.470],
    ["M9", 154.174, 155.790],
    ["M9", 154.174, 160.110],
    ["M9", 154.174, 164.430],
    ["M9", 148.774, 147.150],
    ["M9", 148.774, 151.470],
    ["M9", 148.774, 155.790],
    ["M9", 148.774, 160.110],
    ["M9", 148.774, 164.430],
    ["M9", 251.374, 147.150],
    ["M9", 251.374, 151.470],
    ["M9", 251.374, 155.790],
    ["M9", 251.374, 160.110],
    ["M9", 251.374, 164.430],
    ["M9", 245.974, 147.150],
    ["M9", 245.974, 151.470],
    ["M9", 245.974, 155.790],
    ["M9", 245.974, 160.110],
    ["M9", 245.974, 164.430],
    ["M9", 240.574, 147.150],
    ["M9", 240.574, 151.470],
    ["M9", 240.574, 155.790],
    ["M9", 240.574, 160.110],
    ["M9", 240.574, 164.430],
    ["M9", 235.174, 147.150],
    ["M9", 235.174, 151.470],
    ["M9", 235.174, 155.790],
    ["M9", 235.174, 160.110],
    ["M9", 235.174, 164.430],
    ["M9", 35.374, 190.350],
    ["M9", 35.374, 194.670],
    ["M9", 35.374, 198.990],
    ["M9", 35.374, 203.310],
    ["M9", 35.374, 207.630],
    ["M9", 29.974, 190.350],
    ["M9", 29.974, 194.670],
    ["M9", 29.974, 198.990],
    ["M9", 29.974, 203.310],
    ["M9", 29.974, 207.630],
    ["M9", 24.574, 190.350],
    ["M9", 24.574, 194.670],
    ["M9", 24.574, 198.990],
    ["M9", 24.574, 203.310],
    ["M9", 24.574, 207.630],
    ["M9", 19.174, 190.350],
    ["M9", 19.174, 194.670],
    ["M9", 19.174, 198.990],
    ["M9", 19.174, 203.310],
    ["M9", 19.174, 207.630],
    ["M9", 121.774, 190.350],
    ["M9", 121.774, 194.670],
    ["M9", 121.774, 198.990],
    ["M9", 121.774, 203.310],
    ["M9", 121.774, 207.630],
    ["M9", 116.374, 190.350],
    ["M9", 116.374, 194.670],
    ["M9", 116.374, 198.990],
    ["M9", 116.374, 203.310],
    ["M9", 116.374, 207.630],
    ["M9", 110.974, 190.350],
    ["M9", 110.974, 194.670],
    ["M9", 110.974, 198.990],
    ["M9", 110.974, 203.310],
    ["M9", 110.974, 207.630],
    ["M9", 105.574, 190.350],
    ["M9", 105.574, 194.670],
    ["M9", 105.574, 198.990],
    ["M9", 105.574, 203.310],
    ["M9", 105.574, 207.630],
    ["M9", 208.174, 190.350],
    ["M9", 208.174, 194.670],
    ["M9", 208.174, 198.990],
    ["M9", 208.174, 203.310],
    ["M9", 208.174, 207.630],
    ["M9", 202.774, 190.350],
    ["M9", 202.774, 194.670],
    ["M9", 202.774, 198.990],
    ["M9", 202.774, 203.310],
    ["M9", 202.774, 207.630],
    ["M9", 197.374, 190.350],
    ["M9", 197.374, 194.670],
    ["M9", 197.374, 198.990],
    ["M9", 197.374, 203.310],
    ["M9", 197.374, 207.630],
    ["M9", 191.974, 190.350],
    ["M9", 191.974, 194.670],
    ["M9", 191.974, 198.990],
    ["M9", 191.974, 203.310],
    ["M9", 191.974, 207.630],
    ["M9", 78.574, 233.550],
    ["M9", 78.574, 237.870],
    ["M9", 78.574, 242.190],
    ["M9", 78.574, 246.510],
    ["M9", 78.574, 250.830],
    ["M9", 73.174, 233.550],
    ["M9", 73.174, 237.870],
    ["M9", 73.174, 242.190],
    ["M9", 73.174, 246.510],
    ["M9", 73.174, 250.830],
    ["M9", 67.774, 233.550],
    ["M9", 67.774, 237.870],
    ["M9", 67.774, 242.190],
    ["M9", 67.774, 246.510],
    ["M9", 67.774, 250.830],
    ["M9", 62.374, 233.550],
    ["M9", 62.374, 237.870],
    ["M9", 62.374, 242.190],
    ["M9", 62.374, 246.510],
    ["M9", 62.374, 250.830],
    ["M9", 164.974, 233.550],
    ["M9", 164.974, 237.870],
    ["M9", 164.974, 242.190],
    ["M9", 164.974, 246.510],
    ["M9", 164.974, 250.830],
    ["M9", 159.574, 233.550],
    ["M9", 159.574, 237.870],
    ["M9", 159.574, 242.190],
    ["M9", 159.574, 246.510],
    ["M9", 159.574, 250.830],
    ["M9", 154.174, 233.550],
    ["M9", 154.174, 237.870],
    ["M9", 154.174, 242.190],
    ["M9", 154.174, 246.510],
    ["M9", 154.174, 250.830],
    ["M9", 148.774, 233.550],
    ["M9", 148.774, 237.870],
    ["M9", 148.774, 242.190],
    ["M9", 148.774, 246.510],
    ["M9", 148.774, 250.830],
    ["M9", 251.374, 233.550],
    ["M9", 251.374, 237.870],
    ["M9", 251.374, 242.190],
    ["M9", 251.374, 246.510],
    ["M9", 251.374, 250.830],
    ["M9", 245.974, 233.550],
    ["M9", 245.974, 237.870],
    ["M9", 245.974, 242.190],
    ["M9", 245.974, 246.510],
    ["M9", 245.974, 250.830],
    ["M9", 240.574, 233.550],
    ["M9", 240.574, 237.870],
    ["M9", 240.574, 242.190],
    ["M9", 240.574, 246.510],
    ["M9", 240.574, 250.830],
    ["M9", 235.174, 233.550],
    ["M9", 235.174, 237.870],
    ["M9", 235.174, 242.190],
    ["M9", 235.174, 246.510],
    ["M9", 235.174, 250.830],
    ["M9", 35.374, 276.750],
    ["M9", 35.374, 281.070],
    ["M9", 35.374, 285.390],
    ["M9", 35.374, 289.710],
    ["M9", 35.374, 294.030],
    ["M9", 29.974, 276.750],
    ["M9", 29.974, 281.070],
    ["M9", 29.974, 285.390],
    ["M9", 29.974, 289.710],
    ["M9", 29.974, 294.030],
    ["M9", 24.574, 276.750],
    ["M9", 24.574, 281.070],
    ["M9", 24.574, 285.390],
    ["M9", 24.574, 289.710],
    ["M9", 24.574, 294.030],
    ["M9", 19.174, 276.750],
    ["M9", 19.174, 281.070],
    ["M9", 19.174, 285.390],
    ["M9", 19.174, 289.710],
    ["M9", 19.174, 294.030],
    ["M9", 121.774, 276.750],
    ["M9", 121.774, 281.070],
    ["M9", 121.774, 285.390],
    ["M9", 121.774, 289.710],
    ["M9", 121.774, 294.030],
    ["M9", 116.374, 276.750],
    ["M9", 116.374, 281.070],
    ["M9", 116.374, 285.390],
    ["M9", 116.374, 289.710],
    ["M9", 116.374, 294.030],
    ["M9", 110.974, 276.750],
    ["M9", 110.974, 281.070],
    ["M9", 110.974, 285.390],
    ["M9", 110.974, 289.710],
    ["M9", 110.974, 294.030],
    ["M9", 105.574, 276.750],
    ["M9", 105.574, 281.070],
    ["M9", 105.574, 285.390],
    ["M9", 105.574, 289.710],
    ["M9", 105.574, 294.030],
    ["M9", 208.174, 276.750],
    ["M9", 208.174, 281.070],
    ["M9", 208.174, 285.390],
    ["M9", 208.174, 289.710],
    ["M9", 208.174, 294.030],
    ["M9", 202.774, 276.750],
    ["M9", 202.774, 281.070],
    ["M9", 202.774, 285.390],
    ["M9", 202.774, 289.710],
    ["M9", 202.774, 294.030],
    ["M9", 197.374, 276.750],
    ["M9", 197.374, 281.070],
    ["M9", 197.374, 285.390],
    ["M9", 197.374, 289.710],
    ["M9", 197.374, 294.030],
    ["M9", 191.974, 276.750],
    ["M9", 191.974, 281.070],
    ["M9", 191.974, 285.390],
    ["M9", 191.974, 289.710],
    ["M9", 191.974, 294.030],
    ["M9", 78.574, 319.950],
    ["M9", 78.574, 324.270],
    ["M9", 78.574, 328.590],
    ["M9", 78.574, 332.910],
    ["M9", 78.574, 337.230],
    ["M9", 73.174, 319.950],
    ["M9", 73.174, 324.270],
    ["M9", 73.174, 328.590],
    ["M9", 73.174, 332.910],
    ["M9", 73.174, 337.230],
    ["M9", 67.774, 319.950],
    ["M9", 67.774, 324.270],
    ["M9", 67.774, 328.590],
    ["M9", 67.774, 332.910],
    ["M9", 67.774, 337.230],
    ["M9", 62.374, 319.950],
    ["M9", 62.374, 324.270],
    ["M9", 62.374, 328.590],
    ["M9", 62.374, 332.910],
    ["M9", 62.374, 337.230],
    ["M9", 164.974, 319.950],
    ["M9", 164.974, 324.270],
    ["M9", 164.974, 328.590],
    ["M9", 164.974, 332.910],
    ["M9", 164.974, 337.230],
    ["M9", 159.574, 319.950],
    ["M9", 159.574, 324.270],
    ["M9", 159.574, 328.590],
    ["M9", 159.574, 332.910],
    ["M9", 159.574, 337.230],
    ["M9", 154.174, 319.950],
    ["M9", 154.174, 324.270],
    ["M9", 154.174, 328.590],
    ["M9", 154.174, 332.910],
    ["M9", 154.174, 337.230],
    ["M9", 148.774, 319.950],
    ["M9", 148.774, 324.270],
    ["M9", 148.774, 328.590],
    ["M9", 148.774, 332.910],
    ["M9", 148.774, 337.230],
    ["M9", 251.374, 319.950],
    ["M9", 251.374, 324.270],
    ["M9", 251.374, 328.590],
    ["M9", 251.374, 332.910],
    ["M9", 251.374, 337.230],
    ["M9", 245.974, 319.950],
    ["M9", 245.974, 324.270],
    ["M9", 245.974, 328.590],
    ["M9", 245.974, 332.910],
    ["M9", 245.974, 337.230],
    ["M9", 240.574, 319.950],
    ["M9", 240.574, 324.270],
    ["M9", 240.574, 328.590],
    ["M9", 240.574, 332.910],
    ["M9", 240.574, 337.230],
    ["M9", 235.174, 319.950],
    ["M9", 235.174, 324.270],
    ["M9", 235.174, 328.590],
    ["M9", 235.174, 332.910],
    ["M9", 235.174, 337.230],
    ["M9", 35.374, 363.150],
    ["M9", 35.374, 367.470],
    ["M9", 35.374, 371.790],
    ["M9", 35.374, 376.110],
    ["M9", 35.374, 380.430],
    ["M9", 29.974, 363.150],
    ["M9", 29.974, 367.470],
    ["M9", 29.974, 371.790],
    ["M9", 29.974, 376.110],
    ["M9", 29.974, 380.430],
    ["M9", 24.574, 363.150],
    ["M9", 24.574, 367.470],
    ["M9", 24.574, 371.790],
    ["M9", 24.574, 376.110],
    ["M9", 24.574, 380.430],
    ["M9", 19.174, 363.150],
    ["M9", 19.174, 367.470],
    ["M9", 19.174, 371.790],
    ["M9", 19.174, 376.110],
    ["M9", 19.174, 380.430],
    ["M9", 121.774, 363.150],
    ["M9", 121.774, 367.470],
    ["M9", 121.774, 371.790],
    ["M9", 121.774, 376.110],
    ["M9", 121.774, 380.430],
    ["M9", 116.374, 363.150],
    ["M9", 116.374, 367.470],
    ["M9", 116.374, 371.790],
    ["M9", 116.374, 376.110],
    ["M9", 116.374, 380.430],
    ["M9", 110.974, 363.150],
    ["M9", 110.974, 367.470],
    ["M9", 110.974, 371.790],
    ["M9", 110.974, 376.110],
    ["M9", 110.974, 380.430],
    ["M9", 105.574, 363.150],
    ["M9", 105.574, 367.470],
    ["M9", 105.574, 371.790],
    ["M9", 105.574, 376.110],
    ["M9", 105.574, 380.430],
    ["M9", 208.174, 363.150],
    ["M9", 208.174, 367.470],
    ["M9", 208.174, 371.790],
    ["M9", 208.174, 376.110],
    ["M9", 208.174, 380.430],
    ["M9", 202.774, 363.150],
    ["M9", 202.774, 367.470],
    ["M9", 202.774, 371.790],
    ["M9", 202.774, 376.110],
    ["M9", 202.774, 380.430],
    ["M9", 197.374, 363.150],
    ["M9", 197.374, 367.470],
    ["M9", 197.374, 371.790],
    ["M9", 197.374, 376.110],
    ["M9", 197.374, 380.430],
    ["M9", 191.974, 363.150],
    ["M9", 191.974, 367.470],
    ["M9", 191.974, 371.790],
    ["M9", 191.974, 376.110],
    ["M9", 191.974, 380.430],
    ["M9", 78.574, 406.350],
    ["M9", 78.574, 410.670],
    ["M9", 78.574, 414.990],
    ["M9", 78.574, 419.310],
    ["M9", 78.574, 423.630],
    ["M9", 73.174, 406.350],
    ["M9", 73.174, 410.670],
    ["M9", 73.174, 414.990],
    ["M9", 73.174, 419.310],
    ["M9", 73.174, 423.630],
    ["M9", 67.774, 406.350],
    ["M9", 67.774, 410.670],
    ["M9", 67.774, 414.990],
    ["M9", 67.774, 419.310],
    ["M9", 67.774, 423.630],
    ["M9", 62.374, 406.350],
    ["M9", 62.374, 410.670],
    ["M9", 62.374, 414.990],
    ["M9", 62.374, 419.310],
    ["M9", 62.374, 423.630],
    ["M9", 164.974, 406.350],
    ["M9", 164.974, 410.670],
    ["M9", 164.974, 414.990],
    ["M9", 164.974, 419.310],
    ["M9", 164.974, 423.630],
    ["M9", 159.574, 406.350],
    ["M9", 159.574, 410.670],
    ["M9", 159.574, 414.990],
    ["M9", 159.574, 419.310],
    ["M9", 159.574, 423.630],
    ["M9", 154.174, 406.350],
    ["M9", 154.174, 410.670],
    ["M9", 154.174, 414.990],
    ["M9", 154.174, 419.310],
    ["M9", 154.174, 423.630],
    ["M9", 148.774, 406.350],
    ["M9", 148.774, 410.670],
    ["M9", 148.774, 414.990],
    ["M9", 148.774, 419.310],
    ["M9", 148.774, 423.630],
    ["M9", 251.374, 406.350],
    ["M9", 251.374, 410.670],
    ["M9", 251.374, 414.990],
    ["M9", 251.374, 419.310],
    ["M9", 251.374, 423.630],
    ["M9", 245.974, 406.350],
    ["M9", 245.974, 410.670],
    ["M9", 245.974, 414.990],
    ["M9", 245.974, 419.310],
    ["M9", 245.974, 423.630],
    ["M9", 240.574, 406.350],
    ["M9", 240.574, 410.670],
    ["M9", 240.574, 414.990],
    ["M9", 240.574, 419.310],
    ["M9", 240.574, 423.630],
    ["M9", 235.174, 406.350],
    ["M9", 235.174, 410.670],
    ["M9", 235.174, 414.990],
    ["M9", 235.174, 419.310],
    ["M9", 235.174, 423.630],
]
# VSS: 30 pads, straps under each: 4
sources.VSS = [
    ["M9", 81.374, 17.550],
    ["M9", 81.374, 21.870],
    ["M9", 81.374, 26.190],
    ["M9", 81.374, 30.510],
    ["M9", 81.374, 34.830],
    ["M9", 75.974, 17.550],
    ["M9", 75.974, 21.870],
    ["M9", 75.974, 26.190],
    ["M9", 75.974, 30.510],
    ["M9", 75.974, 34.830],
    ["M9", 70.574, 17.550],
    ["M9", 70.574, 21.870],
    ["M9", 70.574, 26.190],
    ["M9", 70.574, 30.510],
    ["M9", 70.574, 34.830],
    ["M9", 65.174, 17.550],
    ["M9", 65.174, 21.870],
    ["M9", 65.174, 26.190],
    ["M9", 65.174, 30.510],
    ["M9", 65.174, 34.830],
    ["M9", 167.774, 17.550],
    ["M9", 167.774, 21.870],
    ["M9", 167.774, 26.190],
    ["M9", 167.774, 30.510],
    ["M9", 167.774, 34.830],
    ["M9", 162.374, 17.550],
    ["M9", 162.374, 21.870],
    ["M9", 162.374, 26.190],
    ["M9", 162.374, 30.510],
    ["M9", 162.374, 34.830],
    ["M9", 156.974, 17.550],
    ["M9", 156.974, 21.870],
    ["M9", 156.974, 26.190],
    ["M9", 156.974, 30.510],
    ["M9", 156.974, 34.830],
    ["M9", 151.574, 17.550],
    ["M9", 151.574, 21.870],
    ["M9", 151.574, 26.190],
    ["M9", 151.574, 30.510],
    ["M9", 151.574, 34.830],
    ["M9", 254.174, 17.550],
    ["M9", 254.174, 21.870],
    ["M9", 254.174, 26.190],
    ["M9", 254.174, 30.510],
    ["M9", 254.174, 34.830],
    ["M9", 248.774, 17.550],
    ["M9", 248.774, 21.870],
    ["M9", 248.774, 26.190],
    ["M9", 248.774, 30.510],
    ["M9", 248.774, 34.830],
    ["M9", 243.374, 17.550],
    ["M9", 243.374, 21.870],
    ["M9", 243.374, 26.190],
    ["M9", 243.374, 30.510],
    ["M9", 243.374, 34.830],
    ["M9", 237.974, 17.550],
    ["M9", 237.974, 21.870],
    ["M9", 237.974, 26.190],
    ["M9", 237.974, 30.510],
    ["M9", 237.974, 34.830],
    ["M9", 38.174, 60.750],
    ["M9", 38.174, 65.070],
    ["M9", 38.174, 69.390],
    ["M9", 38.174, 73.710],
    ["M9", 38.174, 78.030],
    ["M9", 32.774, 60.750],
    ["M9", 32.774, 65.070],
    ["M9", 32.774, 69.390],
    ["M9", 32.774, 73.710],
    ["M9", 32.774, 78.030],
    ["M9", 27.374, 60.750],
    ["M9", 27.374, 65.070],
    ["M9", 27.374, 69.390],
    ["M9", 27.374, 73.710],
    ["M9", 27.374, 78.030],
    ["M9", 21.974, 60.750],
    ["M9", 21.974, 65.070],
    ["M9", 21.974, 69.390],
    ["M9", 21.974, 73.710],
    ["M9", 21.974, 78.030],
    ["M9", 124.574, 60.750],
    ["M9", 124.574, 65.070],
    ["M9", 124.574, 69.390],
    ["M9", 124.574, 73.710],
    ["M9", 124.574, 78.030],
    ["M9", 119.174, 60.750],
    ["M9", 119.174, 65.070],
    ["M9", 119.174, 69.390],
    ["M9", 119.174, 73.710],
    ["M9", 119.174, 78.030],
    ["M9", 113.774, 60.750],
    ["M9", 113.774, 65.070],
    ["M9", 113.774, 69.390],
    ["M9", 113.774, 73.710],
    ["M9", 113.774, 78.030],
    ["M9", 108.374, 60.750],
    ["M9", 108.374, 65.070],
    ["M9", 108.374, 69.390],
    ["M9", 108.374, 73.710],
    ["M9", 108.374, 78.030],
    ["M9", 210.974, 60.750],
    ["M9", 210.974, 65.070],
    ["M9", 210.974, 69.390],
    ["M9", 210.974, 73.710],
    ["M9", 210.974, 78.030],
    ["M9", 205.574, 60.750],
    ["M9", 205.574, 65.070],
    ["M9", 205.574, 69.390],
    ["M9", 205.574, 73.710],
    ["M9", 205.574, 78.030],
    ["M9", 200.174, 60.750],
    ["M9", 200.174, 65.070],
    ["M9", 200.174, 69.390],
    ["M9", 200.174, 73.710],
    ["M9", 200.174, 78.030],
    ["M9", 194.774, 60.750],
    ["M9", 194.774, 65.070],
    ["M9", 194.774, 69.390],
    ["M9", 194.774, 73.710],
    ["M9", 194.774, 78.030],
    ["M9", 81.374, 103.950],
    ["M9", 81.374, 108.270],
    ["M9", 81.374, 112.590],
    ["M9", 81.374, 116.910],
    ["M9", 81.374, 121.230],
    ["M9", 75.974, 103.950],
    ["M9", 75.974, 108.270],
    ["M9", 75.974, 112.590],
    ["M9", 75.974, 116.910],
    ["M9", 75.974, 121.230],
    ["M9", 70.574, 103.950],
    ["M9", 70.574, 108.270],
    ["M9", 70.574, 112.590],
    ["M9", 70.574, 116.910],
    ["M9", 70.574, 121.230],
    ["M9", 65.174, 103.950],
    ["M9", 65.174, 108.270],
    ["M9", 65.174, 112.590],
    ["M9", 65.174, 116.910],
    ["M9", 65.174, 121.230],
    ["M9", 167.774, 103.950],
    ["M9", 167.774, 108.270],
    ["M9", 167.774, 112.590],
    ["M9", 167.774, 116.910],
    ["M9", 167.774, 121.230],
    ["M9", 162.374, 103.950],
    ["M9", 162.374, 108.270],
    ["M9", 162.374, 112.590],
    ["M9", 162.374, 116.910],
    ["M9", 162.374, 121.230],
    ["M9", 156.974, 103.950],
    ["M9", 156.974, 108.270],
    ["M9", 156.974, 112.590],
    ["M9", 156.974, 116.910],
    ["M9", 156.974, 121.230],
    ["M9", 151.574, 103.950],
    ["M9", 151.574, 108.270],
    ["M9", 151.574, 112.590],
    ["M9", 151.574, 116.910],
    ["M9", 151.574, 121.230],
    ["M9", 254.174, 103.950],
    ["M9", 254.174, 108.270],
    ["M9", 254.174, 112.590],
    ["M9", 254.174, 116.910],
    ["M9", 254.174, 121.230],
    ["M9", 248.774, 103.950],
    ["M9", 248.774, 108.270],
    ["M9", 248.774, 112.590],
    ["M9", 248.774, 116.910],
    ["M9", 248.774, 121.230],
    ["M9", 243.374, 103.950],
    ["M9", 243.374, 108.270],
    ["M9", 243.374, 112.590],
    ["M9", 243.374, 116.910],
    ["M9", 243.374, 121.230],
    ["M9", 237.974, 103.950],
    ["M9", 237.974, 108.270],
    ["M9", 237.974, 112.590],
    ["M9", 237.974, 116.910],
    ["M9", 237.974, 121.230],
    ["M9", 38.174, 147.150],
    ["M9", 38.174, 151.470],
    ["M9", 38.174, 155.790],
    ["M9", 38.174, 160.110],
    ["M9", 38.174, 164.430],
    ["M9", 32.774, 147.150],
    ["M9", 32.774, 151.470],
    ["M9", 32.774, 155.790],
    ["M9", 32.774, 160.110],
    ["M9", 32.774, 164.430],
    ["M9", 27.374, 147.150],
    ["M9", 27.374, 151.470],
    ["M9", 27.374, 155.790],
    ["M9", 27.374, 160.110],
    ["M9", 27.374, 164.430],
    ["M9", 21.974, 147.150],
    ["M9", 21.974, 151.470],
    ["M9", 21.974, 155.790],
    ["M9", 21.974, 160.110],
    ["M9", 21.974, 164.430],
    ["M9", 124.574, 147.150],
    ["M9", 124.574, 151.470],
    ["M9", 124.574, 155.790],
    ["M9", 124.574, 160.110],
    ["M9", 124.574, 164.430],
    ["M9", 119.174, 147.150],
    ["M9", 119.174, 151.470],
    ["M9", 119.174, 155.790],
    ["M9", 119.174, 160.110],
    ["M9", 119.174, 164.430],
    ["M9", 113.774, 147.150],
    ["M9", 113.774, 151.470],
    ["M9", 113.774, 155.790],
    ["M9", 113.774, 160.110],
    ["M9", 113.774, 164.430],
    ["M9", 108.374, 147.150],
    ["M9", 108.374, 151.470],
    ["M9", 108.374, 155.790],
    ["M9", 108.374, 160.110],
    ["M9", 108.374, 164.430],
    ["M9", 210.974, 147.150],
    ["M9", 210.974, 151.470],
    ["M9", 210.974, 155.790],
    ["M9", 210.974, 160.110],
    ["M9", 210.974, 164.430],
    ["M9", 205.574, 147.150],
    ["M9", 205.574, 151.470],
    ["M9", 205.574, 155.790],
    ["M9", 205.574, 160.110],
    ["M9", 205.574, 164.430],
    ["M9", 200.174, 147.150],
    ["M9", 200.174, 151.470],
    ["M9", 200.174, 155.790],
    ["M9", 200.174, 160.110],
    ["M9", 200.174, 164.430],
    ["M9", 194.774, 147.150],
    ["M9", 194.774, 151.470],
    ["M9", 194.774, 155.790],
    ["M9", 194.774, 160.110],
    ["M9", 194.774, 164.430],
    ["M9", 81.374, 190.350],
    ["M9", 81.374, 194.670],
    ["M9", 81.374, 198.990],
    ["M9", 81.374, 203.310],
    ["M9", 81.374, 207.630],
    ["M9", 75.974, 190.350],
    ["M9", 75.974, 194.670],
    ["M9", 75.974, 198.990],
    ["M9", 75.974, 203.310],
    ["M9", 75.974, 207.630],
    ["M9", 70.574, 190.350],
    ["M9", 70.574, 194.670],
    ["M9", 70.574, 198.990],
    ["M9", 70.574, 203.310],
    ["M9", 70.574, 207.630],
    ["M9", 65.174, 190.350],
    ["M9", 65.174, 194.670],
    ["M9", 65.174, 198.990],
    ["M9", 65.174, 203.310],
    ["M9", 65.174, 207.630],
    ["M9", 167.774, 190.350],
    ["M9", 167.774, 194.670],
    ["M9", 167.774, 198.990],
    ["M9", 167.774, 203.310],
    ["M9", 167.774, 207.630],
    ["M9", 162.374, 190.350],
    ["M9", 162.374, 194.670],
    ["M9", 162.374, 198.990],
    ["M9", 162.374, 203.310],
    ["M9", 162.374, 207.630],
    ["M9", 156.974, 190.350],
    ["M9", 156.974, 194.670],
    ["M9", 156.974, 198.990],
    ["M9", 156.974, 203.310],
    ["M9", 156.974, 207.630],
    ["M9", 151.574, 190.350],
    ["M9", 151.574, 194.670],
    ["M9", 151.574, 198.990],
    ["M9", 151.574, 203.310],
    ["M9", 151.574, 207.630],
    ["M9", 254.174, 190.350],
    ["M9", 254.174, 194.670],
    ["M9", 254.174, 198.990],
    ["M9", 254.174, 203.310],
    ["M9", 254.174, 207.630],
    ["M9", 248.774, 190.350],
    ["M9", 248.774, 194.670],
    ["M9", 248.774, 198.990],
    ["M9", 248.774, 203.310],
    ["M9", 248.774, 207.630],
    ["M9", 243.374, 190.350],
    ["M9", 243.374, 194.670],
    ["M9", 243.374, 198.990],
    ["M9", 243.374, 203.310],
    ["M9", 243.374, 207.630],
    ["M9", 237.974, 190.350],
    ["M9", 237.974, 194.670],
    ["M9", 237.974, 198.990],
    ["M9", 237.974, 203.310],
    ["M9", 237.974, 207.630],
    ["M9", 38.174, 233.550],
    ["M9", 38.174, 237.870],
    ["M9", 38.174, 242.190],
    ["M9", 38.174, 246.510],
    ["M9", 38.174, 250.830],
    ["M9", 32.774, 233.550],
    ["M9", 32.774, 237.870],
    ["M9", 32.774, 242.190],
    ["M9", 32.774, 246.510],
    ["M9", 32.774, 250.830],
    ["M9", 27.374, 233.550],
    ["M9", 27.374, 237.870],
    ["M9", 27.374, 242.190],
    ["M9", 27.374, 246.510],
    ["M9", 27.374, 250.830],
    ["M9", 21.974, 233.550],
    ["M9", 21.974, 237.870],
    ["M9", 21.974, 242.190],
    ["M9", 21.974, 246.510],
    ["M9", 21.974, 250.830],
    ["M9", 124.574, 233.550],
    ["M9", 124.574, 237.870],
    ["M9", 124.574, 242.190],
    ["M9", 124.574, 246.510],
    ["M9", 124.574, 250.830],
    ["M9", 119.174, 233.550],
    ["M9", 119.174, 237.870],
    ["M9", 119.174, 242.190],
    ["M9", 119.174, 246.510],
    ["M9", 119.174, 250.830],
    ["M9", 113.774, 233.550],
    ["M9", 113.774, 237.870],
    ["M9", 113.774, 242.190],
    ["M9", 113.774, 246.510],
    ["M9", 113.774, 250.830],
    ["M9", 108.374, 233.550],
    ["M9", 108.374, 237.870],
    ["M9", 108.374, 242.190],
    ["M9", 108.374, 246.510],
    ["M9", 108.374, 250.830],
    ["M9", 210.974, 233.550],
    ["M9", 210.974, 237.870],
    ["M9", 210.974, 242.190],
    ["M9", 210.974, 246.510],
    ["M9", 210.974, 250.830],
    ["M9", 205.574, 233.550],
    ["M9", 205.574, 237.870],
    ["M9", 205.574, 242.190],
    ["M9", 205.574, 246.510],
    ["M9", 205.574, 250.830],
    ["M9", 200.174, 233.550],
    ["M9", 200.174, 237.870],
    ["M9", 200.174, 242.190],
    ["M9", 200.174, 246.510],
    ["M9", 200.174, 250.830],
    ["M9", 194.774, 233.550],
    ["M9", 194.774, 237.870],
    ["M9", 194.774, 242.190],
    ["M9", 194.774, 246.510],
    ["M9", 194.774, 250.830],
    ["M9", 81.374, 276.750],
    ["M9", 81.374, 281.070],
    ["M9", 81.374, 285.390],
    ["M9", 81.374, 289.710],
    ["M9", 81.374, 294.030],
    ["M9", 75.974, 276.750],
    ["M9", 75.974, 281.070],
    ["M9", 75.974, 285.390],
    ["M9", 75.974, 289.710],
    ["M9", 75.974, 294.030],
    ["M9", 70.574, 276.750],
    ["M9", 70.574, 281.070],
    ["M9", 70.574, 285.390],
    ["M9", 70.574, 289.710],
    ["M9", 70.574, 294.030],
    ["M9", 65.174, 276.750],
    ["M9", 65.174, 281.070],
    ["M9", 65.174, 285.390],
    ["M9", 65.174, 289.710],
    ["M9", 65.174, 294.030],
    ["M9", 167.774, 276.750],
    ["M9", 167.774, 281.070],
    ["M9", 167.774, 285.390],
    ["M9", 167.774, 289.710],
    ["M9", 167.774, 294.030],
    ["M9", 162.374, 276.750],
    ["M9", 162.374, 281.070],
    ["M9", 162.374, 285.390],
    ["M9", 162.374, 289.710],
    ["M9", 162.374, 294.030],
    ["M9", 156.974, 276.750],
    ["M9", 156.974, 281.070],
    ["M9", 156.974, 285.390],
    ["M9", 156.974, 289.710],
    ["M9", 156.974, 294.030],
    ["M9", 151.574, 276.750],
    ["M9", 151.574, 281.070],
    ["M9", 151.574, 285.390],
    ["M9", 151.574, 289.710],
    ["M9", 151.574, 294.030],
    ["M9", 254.174, 276.750],
    ["M9", 254.174, 281.070],
    ["M9", 254.174, 285.390],
    ["M9", 254.174, 289.710],
    ["M9", 254.174, 294.030],
    ["M9", 248.774, 276.750],
    ["M9", 248.774, 281.070],
    ["M9", 248.774, 285.390],
    ["M9", 248.774, 289.710],
    ["M9", 248.774, 294.030],
    ["M9", 243.374, 276.750],
    ["M9", 243.374, 281.070],
    ["M9", 243.374, 285.390],
    ["M9", 243.374, 289.710],
    ["M9", 243.374, 294.030],
    ["M9", 237.974, 276.750],
    ["M9", 237.974, 281.070],
    ["M9", 237.974, 285.390],
    ["M9", 237.974, 289.710],
    ["M9", 237.974, 294.030],
    ["M9", 38.174, 319.950],
    ["M9", 38.174, 324.270],
    ["M9", 38.174, 328.590],
    ["M9", 38.174, 332.910],
    ["M9", 38.174, 337.230],
    ["M9", 32.774, 319.950],
    ["M9", 32.774, 324.270],
    ["M9", 32.774, 328.590],
    ["M9", 32.774, 332.910],
    ["M9", 32.774, 337.230],
    ["M9", 27.374, 319.950],
    ["M9", 27.374, 324.270],
    ["M9", 27.374, 328.590],
    ["M9", 27.374, 332.910],
    ["M9", 27.374, 337.230],
    ["M9", 21.974, 319.950],
    ["M9", 21.974, 324.270],
    ["M9", 21.974, 328.590],
    ["M9", 21.974, 332.910],
    ["M9", 21.974, 337.230],
    ["M9", 124.574, 319.950],
    ["M9", 124.574, 324.270],
    ["M9", 124.574, 328.590],
    ["M9", 124.574, 332.910],
    ["M9", 124.574, 337.230],
    ["M9", 119.174, 319.950],
    ["M9", 119.174, 324.270],
    ["M9", 119.174, 328.590],
    ["M9", 119.174, 332.910],
    ["M9", 119.174, 337.230],
    ["M9", 113.774, 319.950],
    ["M9", 113.774, 324.270],
    ["M9", 113.774, 328.590],
    ["M9", 113.774, 332.910],
    ["M9", 113.774, 337.230],
    ["M9", 108.374, 319.950],
    ["M9", 108.374, 324.270],
    ["M9", 108.374, 328.590],
    ["M9", 108.374, 332.910],
    ["M9", 108.374, 337.230],
    ["M9", 210.974, 319.950],
    ["M9", 210.974, 324.270],
    ["M9", 210.974, 328.590],
    ["M9", 210.974, 332.910],
    ["M9", 210.974, 337.230],
    ["M9", 205.574, 319.950],
    ["M9", 205.574, 324.270],
    ["M9", 205.574, 328.590],
    ["M9", 205.574, 332.910],
    ["M9", 205.574, 337.230],
    ["M9", 200.174, 319.950],
    ["M9", 200.174, 324.270],
    ["M9", 200.174, 328.590],
    ["M9", 200.174, 332.910],
    ["M9", 200.174, 337.230],
    ["M9", 194.774, 319.950],
    ["M9", 194.774, 324.270],
    ["M9", 194.774, 328.590],
    ["M9", 194.774, 332.910],
    ["M9", 194.774, 337.230],
    ["M9", 81.374, 363.150],
    ["M9", 81.374, 367.470],
    ["M9", 81.374, 371.790],
    ["M9", 81.374, 376.110],
    ["M9", 81.374, 380.430],
    ["M9", 75.974, 363.150],
    ["M9", 75.974, 367.470],
    ["M9", 75.974, 371.790],
    ["M9", 75.974, 376.110],
    ["M9", 75.974, 380.430],
    ["M9", 70.574, 363.150],
    ["M9", 70.574, 367.470],
    ["M9", 70.574, 371.790],
    ["M9", 70.574, 376.110],
    ["M9", 70.574, 380.430],
    ["M9", 65.174, 363.150],
    ["M9", 65.174, 367.470],
    ["M9", 65.174, 371.790],
    ["M9", 65.174, 376.110],
    ["M9", 65.174, 380.430],
    ["M9", 167.774, 363.150],
    ["M9", 167.774, 367.470],
    ["M9", 167.774, 371.790],
    ["M9", 167.774, 376.110],
    ["M9", 167.774, 380.430],
    ["M9", 162.374, 363.150],
    ["M9", 162.374, 367.470],
    ["M9", 162.374, 371.790],
    ["M9", 162.374, 376.110],
    ["M9", 162.374, 380.430],
    ["M9", 156.974, 363.150],
    ["M9", 156.974, 367.470],
    ["M9", 156.974, 371.790],
    ["M9", 156.974, 376.110],
    ["M9", 156.974, 380.430],
    ["M9", 151.574, 363.150],
    ["M9", 151.574, 367.470],
    ["M9", 151.574, 371.790],
    ["M9", 151.574, 376.110],
    ["M9", 151.574, 380.430],
    ["M9", 254.174, 363.150],
    ["M9", 254.174, 367.470],
    ["M9", 254.174, 371.790],
    ["M9", 254.174, 376.110],
    ["M9", 254.174, 380.430],
    ["M9", 248.774, 363.150],
    ["M9", 248.774, 367.470],
    ["M9", 248.774, 371.790],
    ["M9", 248.774, 376.110],
    ["M9", 248.774, 380.430],
    ["M9", 243.374, 363.150],
    ["M9", 243.374, 367.470],
    ["M9", 243.374, 371.790],
    ["M9", 243.374, 376.110],
    ["M9", 243.374, 380.430],
    ["M9", 237.974, 363.150],
    ["M9", 237.974, 367.470],
    ["M9", 237.974, 371.790],
    ["M9", 237.974, 376.110],
    ["M9", 237.974, 380.430],
    ["M9", 38.174, 406.350],
    ["M9", 38.174, 410.670],
    ["M9", 38.174, 414.990],
    ["M9", 38.174, 419.310],
    ["M9", 38.174, 423.630],
    ["M9", 32.774, 406.350],
    ["M9", 32.774, 410.670],
    ["M9", 32.774, 414.990],
    ["M9", 32.774, 419.310],
    ["M9", 32.774, 423.630],
    ["M9", 27.374, 406.350],
    ["M9", 27.374, 410.670],
    ["M9", 27.374, 414.990],
    ["M9", 27.374, 419.310],
    ["M9", 27.374, 423.630],
    ["M9", 21.974, 406.350],
    ["M9", 21.974, 410.670],
    ["M9", 21.974, 414.990],
    ["M9", 21.974, 419.310],
    ["M9", 21.974, 423.630],
    ["M9", 124.574, 406.350],
    ["M9", 124.574, 410.670],
    ["M9", 124.574, 414.990],
    ["M9", 124.574, 419.310],
    ["M9", 124.574, 423.630],
    ["M9", 119.174, 406.350],
    ["M9", 119.174, 410.670],
    ["M9", 119.174, 414.990],
    ["M9", 119.174, 419.310],
    ["M9", 119.174, 423.630],
    ["M9", 113.774, 406.350],
    ["M9", 113.774, 410.670],
    ["M9", 113.774, 414.990],
    ["M9", 113.774, 419.310],
    ["M9", 113.774, 423.630],
    ["M9", 108.374, 406.350],
    ["M9", 108.374, 410.670],
    ["M9", 108.374, 414.990],
    ["M9", 108.374, 419.310],
    ["M9", 108.374, 423.630],
    ["M9", 210.974, 406.350],
    ["M9", 210.974, 410.670],
    ["M9", 210.974, 414.990],
    ["M9", 210.974, 419.310],
    ["M9", 210.974, 423.630],
    ["M9", 205.574, 406.350],
    ["M9", 205.574, 410.670],
    ["M9", 205.574, 414.990],
    ["M9", 205.574, 419.310],
    ["M9", 205.574, 423.630],
    ["M9", 200.174, 406.350],
    ["M9", 200.174, 410.670],
    ["M9", 200.174, 414.990],
    ["M9", 200.174, 419.310],
    ["M9", 200.174, 423.630],
    ["M9", 194.774, 406.350],
    ["M9", 194.774, 410.670],
    ["M9", 194.774, 414.990],
    ["M9", 194.774, 419.310],
    ["M9", 194.774, 423.630],
]
