# Written by scripts/bump_sources.py from the routed top: M9 straps under 16 um pads, each rail's bumps 50 um apart.
[power]
# VDD: 18 bumps, 144 feed points
sources.VDD = [["M9", 60.000, 16.498], ["M9", 60.000, 20.498], ["M9", 60.000, 24.498], ["M9", 54.000, 16.498], ["M9", 54.000, 20.498], ["M9", 54.000, 24.498], ["M9", 48.000, 16.498], ["M9", 48.000, 20.498], ["M9", 48.000, 24.498], ["M9", 60.000, 66.498], ["M9", 60.000, 70.498], ["M9", 60.000, 74.498], ["M9", 54.000, 66.498], ["M9", 54.000, 70.498], ["M9", 54.000, 74.498], ["M9", 48.000, 66.498], ["M9", 48.000, 70.498], ["M9", 48.000, 74.498], ["M9", 60.000, 116.498], ["M9", 60.000, 120.498], ["M9", 60.000, 124.498], ["M9", 54.000, 116.498], ["M9", 54.000, 120.498], ["M9", 54.000, 124.498], ["M9", 48.000, 116.498], ["M9", 48.000, 120.498], ["M9", 48.000, 124.498], ["M9", 108.000, 16.498], ["M9", 108.000, 20.498], ["M9", 108.000, 24.498], ["M9", 102.000, 16.498], ["M9", 102.000, 20.498], ["M9", 102.000, 24.498], ["M9", 96.000, 16.498], ["M9", 96.000, 20.498], ["M9", 96.000, 24.498], ["M9", 108.000, 66.498], ["M9", 108.000, 70.498], ["M9", 108.000, 74.498], ["M9", 102.000, 66.498], ["M9", 102.000, 70.498], ["M9", 102.000, 74.498], ["M9", 96.000, 66.498], ["M9", 96.000, 70.498], ["M9", 96.000, 74.498], ["M9", 108.000, 116.498], ["M9", 108.000, 120.498], ["M9", 108.000, 124.498], ["M9", 102.000, 116.498], ["M9", 102.000, 120.498], ["M9", 102.000, 124.498], ["M9", 96.000, 116.498], ["M9", 96.000, 120.498], ["M9", 96.000, 124.498], ["M9", 156.000, 16.498], ["M9", 156.000, 20.498], ["M9", 156.000, 24.498], ["M9", 150.000, 16.498], ["M9", 150.000, 20.498], ["M9", 150.000, 24.498], ["M9", 156.000, 66.498], ["M9", 156.000, 70.498], ["M9", 156.000, 74.498], ["M9", 150.000, 66.498], ["M9", 150.000, 70.498], ["M9", 150.000, 74.498], ["M9", 156.000, 116.498], ["M9", 156.000, 120.498], ["M9", 156.000, 124.498], ["M9", 150.000, 116.498], ["M9", 150.000, 120.498], ["M9", 150.000, 124.498], ["M9", 210.000, 16.498], ["M9", 210.000, 20.498], ["M9", 210.000, 24.498], ["M9", 204.000, 16.498], ["M9", 204.000, 20.498], ["M9", 204.000, 24.498], ["M9", 198.000, 16.498], ["M9", 198.000, 20.498], ["M9", 198.000, 24.498], ["M9", 210.000, 66.498], ["M9", 210.000, 70.498], ["M9", 210.000, 74.498], ["M9", 204.000, 66.498], ["M9", 204.000, 70.498], ["M9", 204.000, 74.498], ["M9", 198.000, 66.498], ["M9", 198.000, 70.498], ["M9", 198.000, 74.498], ["M9", 210.000, 116.498], ["M9", 210.000, 120.498], ["M9", 210.000, 124.498], ["M9", 204.000, 116.498], ["M9", 204.000, 120.498], ["M9", 204.000, 124.498], ["M9", 198.000, 116.498], ["M9", 198.000, 120.498], ["M9", 198.000, 124.498], ["M9", 258.000, 16.498], ["M9", 258.000, 20.498], ["M9", 258.000, 24.498], ["M9", 252.000, 16.498], ["M9", 252.000, 20.498], ["M9", 252.000, 24.498], ["M9", 246.000, 16.498], ["M9", 246.000, 20.498], ["M9", 246.000, 24.498], ["M9", 258.000, 66.498], ["M9", 258.000, 70.498], ["M9", 258.000, 74.498], ["M9", 252.000, 66.498], ["M9", 252.000, 70.498], ["M9", 252.000, 74.498], ["M9", 246.000, 66.498], ["M9", 246.000, 70.498], ["M9", 246.000, 74.498], ["M9", 258.000, 116.498], ["M9", 258.000, 120.498], ["M9", 258.000, 124.498], ["M9", 252.000, 116.498], ["M9", 252.000, 120.498], ["M9", 252.000, 124.498], ["M9", 246.000, 116.498], ["M9", 246.000, 120.498], ["M9", 246.000, 124.498], ["M9", 306.000, 16.498], ["M9", 306.000, 20.498], ["M9", 306.000, 24.498], ["M9", 300.000, 16.498], ["M9", 300.000, 20.498], ["M9", 300.000, 24.498], ["M9", 306.000, 66.498], ["M9", 306.000, 70.498], ["M9", 306.000, 74.498], ["M9", 300.000, 66.498], ["M9", 300.000, 70.498], ["M9", 300.000, 74.498], ["M9", 306.000, 116.498], ["M9", 306.000, 120.498], ["M9", 306.000, 124.498], ["M9", 300.000, 116.498], ["M9", 300.000, 120.498], ["M9", 300.000, 124.498]]
# VSS: 18 bumps, 144 feed points
sources.VSS = [["M9", 33.000, 41.498], ["M9", 33.000, 45.498], ["M9", 33.000, 49.498], ["M9", 27.000, 41.498], ["M9", 27.000, 45.498], ["M9", 27.000, 49.498], ["M9", 21.000, 41.498], ["M9", 21.000, 45.498], ["M9", 21.000, 49.498], ["M9", 33.000, 91.498], ["M9", 33.000, 95.498], ["M9", 33.000, 99.498], ["M9", 27.000, 91.498], ["M9", 27.000, 95.498], ["M9", 27.000, 99.498], ["M9", 21.000, 91.498], ["M9", 21.000, 95.498], ["M9", 21.000, 99.498], ["M9", 33.000, 141.498], ["M9", 33.000, 145.498], ["M9", 33.000, 149.498], ["M9", 27.000, 141.498], ["M9", 27.000, 145.498], ["M9", 27.000, 149.498], ["M9", 21.000, 141.498], ["M9", 21.000, 145.498], ["M9", 21.000, 149.498], ["M9", 81.000, 41.498], ["M9", 81.000, 45.498], ["M9", 81.000, 49.498], ["M9", 75.000, 41.498], ["M9", 75.000, 45.498], ["M9", 75.000, 49.498], ["M9", 81.000, 91.498], ["M9", 81.000, 95.498], ["M9", 81.000, 99.498], ["M9", 75.000, 91.498], ["M9", 75.000, 95.498], ["M9", 75.000, 99.498], ["M9", 81.000, 141.498], ["M9", 81.000, 145.498], ["M9", 81.000, 149.498], ["M9", 75.000, 141.498], ["M9", 75.000, 145.498], ["M9", 75.000, 149.498], ["M9", 135.000, 41.498], ["M9", 135.000, 45.498], ["M9", 135.000, 49.498], ["M9", 129.000, 41.498], ["M9", 129.000, 45.498], ["M9", 129.000, 49.498], ["M9", 123.000, 41.498], ["M9", 123.000, 45.498], ["M9", 123.000, 49.498], ["M9", 135.000, 91.498], ["M9", 135.000, 95.498], ["M9", 135.000, 99.498], ["M9", 129.000, 91.498], ["M9", 129.000, 95.498], ["M9", 129.000, 99.498], ["M9", 123.000, 91.498], ["M9", 123.000, 95.498], ["M9", 123.000, 99.498], ["M9", 135.000, 141.498], ["M9", 135.000, 145.498], ["M9", 135.000, 149.498], ["M9", 129.000, 141.498], ["M9", 129.000, 145.498], ["M9", 129.000, 149.498], ["M9", 123.000, 141.498], ["M9", 123.000, 145.498], ["M9", 123.000, 149.498], ["M9", 183.000, 41.498], ["M9", 183.000, 45.498], ["M9", 183.000, 49.498], ["M9", 177.000, 41.498], ["M9", 177.000, 45.498], ["M9", 177.000, 49.498], ["M9", 171.000, 41.498], ["M9", 171.000, 45.498], ["M9", 171.000, 49.498], ["M9", 183.000, 91.498], ["M9", 183.000, 95.498], ["M9", 183.000, 99.498], ["M9", 177.000, 91.498], ["M9", 177.000, 95.498], ["M9", 177.000, 99.498], ["M9", 171.000, 91.498], ["M9", 171.000, 95.498], ["M9", 171.000, 99.498], ["M9", 183.000, 141.498], ["M9", 183.000, 145.498], ["M9", 183.000, 149.498], ["M9", 177.000, 141.498], ["M9", 177.000, 145.498], ["M9", 177.000, 149.498], ["M9", 171.000, 141.498], ["M9", 171.000, 145.498], ["M9", 171.000, 149.498], ["M9", 231.000, 41.498], ["M9", 231.000, 45.498], ["M9", 231.000, 49.498], ["M9", 225.000, 41.498], ["M9", 225.000, 45.498], ["M9", 225.000, 49.498], ["M9", 231.000, 91.498], ["M9", 231.000, 95.498], ["M9", 231.000, 99.498], ["M9", 225.000, 91.498], ["M9", 225.000, 95.498], ["M9", 225.000, 99.498], ["M9", 231.000, 141.498], ["M9", 231.000, 145.498], ["M9", 231.000, 149.498], ["M9", 225.000, 141.498], ["M9", 225.000, 145.498], ["M9", 225.000, 149.498], ["M9", 285.000, 41.498], ["M9", 285.000, 45.498], ["M9", 285.000, 49.498], ["M9", 279.000, 41.498], ["M9", 279.000, 45.498], ["M9", 279.000, 49.498], ["M9", 273.000, 41.498], ["M9", 273.000, 45.498], ["M9", 273.000, 49.498], ["M9", 285.000, 91.498], ["M9", 285.000, 95.498], ["M9", 285.000, 99.498], ["M9", 279.000, 91.498], ["M9", 279.000, 95.498], ["M9", 279.000, 99.498], ["M9", 273.000, 91.498], ["M9", 273.000, 95.498], ["M9", 273.000, 99.498], ["M9", 285.000, 141.498], ["M9", 285.000, 145.498], ["M9", 285.000, 149.498], ["M9", 279.000, 141.498], ["M9", 279.000, 145.498], ["M9", 279.000, 149.498], ["M9", 273.000, 141.498], ["M9", 273.000, 145.498], ["M9", 273.000, 149.498]]
