# Supply is fed where the chip's bumps land on the M9 straps: a 43.2 um array for each rail, VDD and VSS
# staggered, with the landings over the notch and the strip left out.
[power]
mode = "func"
sources.VDD = [
  ["M9", 8.28, 21.6], ["M9", 51.48, 21.6], ["M9", 94.68, 21.6], ["M9", 137.88, 21.6],
  ["M9", 181.08, 21.6], ["M9", 224.28, 21.6], ["M9", 267.48, 21.6], ["M9", 310.68, 21.6],
  ["M9", 353.88, 21.6], ["M9", 8.28, 64.8], ["M9", 51.48, 64.8], ["M9", 94.68, 64.8],
  ["M9", 137.88, 64.8], ["M9", 181.08, 64.8], ["M9", 224.28, 64.8], ["M9", 267.48, 64.8],
  ["M9", 310.68, 64.8], ["M9", 353.88, 64.8], ["M9", 8.28, 108.0], ["M9", 51.48, 108.0],
  ["M9", 94.68, 108.0], ["M9", 137.88, 108.0], ["M9", 8.28, 151.2], ["M9", 51.48, 151.2],
  ["M9", 94.68, 151.2], ["M9", 137.88, 151.2],
]
sources.VSS = [
  ["M9", 26.68, 43.2], ["M9", 69.88, 43.2], ["M9", 113.08, 43.2], ["M9", 156.28, 43.2],
  ["M9", 199.48, 43.2], ["M9", 242.68, 43.2], ["M9", 285.88, 43.2], ["M9", 329.08, 43.2],
  ["M9", 372.28, 43.2], ["M9", 26.68, 86.4], ["M9", 69.88, 86.4], ["M9", 113.08, 86.4],
  ["M9", 156.28, 86.4], ["M9", 199.48, 86.4], ["M9", 242.68, 86.4], ["M9", 285.88, 86.4],
  ["M9", 329.08, 86.4], ["M9", 372.28, 86.4], ["M9", 26.68, 129.6], ["M9", 69.88, 129.6],
  ["M9", 113.08, 129.6], ["M9", 26.68, 172.8], ["M9", 69.88, 172.8], ["M9", 113.08, 172.8],
]
