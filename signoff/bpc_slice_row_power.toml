# Slice supply bumps, row floorplan

# Each rail has bumps on a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um.
# A bump feeds the M9 straps under its 16 um pad at five points each. VDD straps are centred at 9.08 + 10k um
# and VSS straps at 4.08 + 10k um, and the points must move with them if the grid changes.
# Written by scripts/bump_points.py --outline 420.12 210.06 --pitch 10.0 --offset 3.0
[power]
sources.VDD = [
  ["M9", 19.08, 17.0], ["M9", 19.08, 21.0], ["M9", 19.08, 25.0], ["M9", 19.08, 29.0], ["M9", 19.08, 33.0], ["M9", 29.08, 17.0], ["M9", 29.08, 21.0], ["M9", 29.08, 25.0], ["M9", 29.08, 29.0], ["M9", 29.08, 33.0],
  ["M9", 19.08, 67.0], ["M9", 19.08, 71.0], ["M9", 19.08, 75.0], ["M9", 19.08, 79.0], ["M9", 19.08, 83.0], ["M9", 29.08, 67.0], ["M9", 29.08, 71.0], ["M9", 29.08, 75.0], ["M9", 29.08, 79.0], ["M9", 29.08, 83.0],
  ["M9", 19.08, 117.0], ["M9", 19.08, 121.0], ["M9", 19.08, 125.0], ["M9", 19.08, 129.0], ["M9", 19.08, 133.0], ["M9", 29.08, 117.0], ["M9", 29.08, 121.0], ["M9", 29.08, 125.0], ["M9", 29.08, 129.0], ["M9", 29.08, 133.0],
  ["M9", 19.08, 167.0], ["M9", 19.08, 171.0], ["M9", 19.08, 175.0], ["M9", 19.08, 179.0], ["M9", 19.08, 183.0], ["M9", 29.08, 167.0], ["M9", 29.08, 171.0], ["M9", 29.08, 175.0], ["M9", 29.08, 179.0], ["M9", 29.08, 183.0],
  ["M9", 69.08, 17.0], ["M9", 69.08, 21.0], ["M9", 69.08, 25.0], ["M9", 69.08, 29.0], ["M9", 69.08, 33.0], ["M9", 79.08, 17.0], ["M9", 79.08, 21.0], ["M9", 79.08, 25.0], ["M9", 79.08, 29.0], ["M9", 79.08, 33.0],
  ["M9", 69.08, 67.0], ["M9", 69.08, 71.0], ["M9", 69.08, 75.0], ["M9", 69.08, 79.0], ["M9", 69.08, 83.0], ["M9", 79.08, 67.0], ["M9", 79.08, 71.0], ["M9", 79.08, 75.0], ["M9", 79.08, 79.0], ["M9", 79.08, 83.0],
  ["M9", 69.08, 117.0], ["M9", 69.08, 121.0], ["M9", 69.08, 125.0], ["M9", 69.08, 129.0], ["M9", 69.08, 133.0], ["M9", 79.08, 117.0], ["M9", 79.08, 121.0], ["M9", 79.08, 125.0], ["M9", 79.08, 129.0], ["M9", 79.08, 133.0],
  ["M9", 69.08, 167.0], ["M9", 69.08, 171.0], ["M9", 69.08, 175.0], ["M9", 69.08, 179.0], ["M9", 69.08, 183.0], ["M9", 79.08, 167.0], ["M9", 79.08, 171.0], ["M9", 79.08, 175.0], ["M9", 79.08, 179.0], ["M9", 79.08, 183.0],
  ["M9", 119.08, 17.0], ["M9", 119.08, 21.0], ["M9", 119.08, 25.0], ["M9", 119.08, 29.0], ["M9", 119.08, 33.0], ["M9", 129.08, 17.0], ["M9", 129.08, 21.0], ["M9", 129.08, 25.0], ["M9", 129.08, 29.0], ["M9", 129.08, 33.0],
  ["M9", 119.08, 67.0], ["M9", 119.08, 71.0], ["M9", 119.08, 75.0], ["M9", 119.08, 79.0], ["M9", 119.08, 83.0], ["M9", 129.08, 67.0], ["M9", 129.08, 71.0], ["M9", 129.08, 75.0], ["M9", 129.08, 79.0], ["M9", 129.08, 83.0],
  ["M9", 119.08, 117.0], ["M9", 119.08, 121.0], ["M9", 119.08, 125.0], ["M9", 119.08, 129.0], ["M9", 119.08, 133.0], ["M9", 129.08, 117.0], ["M9", 129.08, 121.0], ["M9", 129.08, 125.0], ["M9", 129.08, 129.0], ["M9", 129.08, 133.0],
  ["M9", 119.08, 167.0], ["M9", 119.08, 171.0], ["M9", 119.08, 175.0], ["M9", 119.08, 179.0], ["M9", 119.08, 183.0], ["M9", 129.08, 167.0], ["M9", 129.08, 171.0], ["M9", 129.08, 175.0], ["M9", 129.08, 179.0], ["M9", 129.08, 183.0],
  ["M9", 169.08, 17.0], ["M9", 169.08, 21.0], ["M9", 169.08, 25.0], ["M9", 169.08, 29.0], ["M9", 169.08, 33.0], ["M9", 179.08, 17.0], ["M9", 179.08, 21.0], ["M9", 179.08, 25.0], ["M9", 179.08, 29.0], ["M9", 179.08, 33.0],
  ["M9", 169.08, 67.0], ["M9", 169.08, 71.0], ["M9", 169.08, 75.0], ["M9", 169.08, 79.0], ["M9", 169.08, 83.0], ["M9", 179.08, 67.0], ["M9", 179.08, 71.0], ["M9", 179.08, 75.0], ["M9", 179.08, 79.0], ["M9", 179.08, 83.0],
  ["M9", 169.08, 117.0], ["M9", 169.08, 121.0], ["M9", 169.08, 125.0], ["M9", 169.08, 129.0], ["M9", 169.08, 133.0], ["M9", 179.08, 117.0], ["M9", 179.08, 121.0], ["M9", 179.08, 125.0], ["M9", 179.08, 129.0], ["M9", 179.08, 133.0],
  ["M9", 169.08, 167.0], ["M9", 169.08, 171.0], ["M9", 169.08, 175.0], ["M9", 169.08, 179.0], ["M9", 169.08, 183.0], ["M9", 179.08, 167.0], ["M9", 179.08, 171.0], ["M9", 179.08, 175.0], ["M9", 179.08, 179.0], ["M9", 179.08, 183.0],
  ["M9", 219.08, 17.0], ["M9", 219.08, 21.0], ["M9", 219.08, 25.0], ["M9", 219.08, 29.0], ["M9", 219.08, 33.0], ["M9", 229.08, 17.0], ["M9", 229.08, 21.0], ["M9", 229.08, 25.0], ["M9", 229.08, 29.0], ["M9", 229.08, 33.0],
  ["M9", 219.08, 67.0], ["M9", 219.08, 71.0], ["M9", 219.08, 75.0], ["M9", 219.08, 79.0], ["M9", 219.08, 83.0], ["M9", 229.08, 67.0], ["M9", 229.08, 71.0], ["M9", 229.08, 75.0], ["M9", 229.08, 79.0], ["M9", 229.08, 83.0],
  ["M9", 219.08, 117.0], ["M9", 219.08, 121.0], ["M9", 219.08, 125.0], ["M9", 219.08, 129.0], ["M9", 219.08, 133.0], ["M9", 229.08, 117.0], ["M9", 229.08, 121.0], ["M9", 229.08, 125.0], ["M9", 229.08, 129.0], ["M9", 229.08, 133.0],
  ["M9", 219.08, 167.0], ["M9", 219.08, 171.0], ["M9", 219.08, 175.0], ["M9", 219.08, 179.0], ["M9", 219.08, 183.0], ["M9", 229.08, 167.0], ["M9", 229.08, 171.0], ["M9", 229.08, 175.0], ["M9", 229.08, 179.0], ["M9", 229.08, 183.0],
  ["M9", 269.08, 17.0], ["M9", 269.08, 21.0], ["M9", 269.08, 25.0], ["M9", 269.08, 29.0], ["M9", 269.08, 33.0], ["M9", 279.08, 17.0], ["M9", 279.08, 21.0], ["M9", 279.08, 25.0], ["M9", 279.08, 29.0], ["M9", 279.08, 33.0],
  ["M9", 269.08, 67.0], ["M9", 269.08, 71.0], ["M9", 269.08, 75.0], ["M9", 269.08, 79.0], ["M9", 269.08, 83.0], ["M9", 279.08, 67.0], ["M9", 279.08, 71.0], ["M9", 279.08, 75.0], ["M9", 279.08, 79.0], ["M9", 279.08, 83.0],
  ["M9", 269.08, 117.0], ["M9", 269.08, 121.0], ["M9", 269.08, 125.0], ["M9", 269.08, 129.0], ["M9", 269.08, 133.0], ["M9", 279.08, 117.0], ["M9", 279.08, 121.0], ["M9", 279.08, 125.0], ["M9", 279.08, 129.0], ["M9", 279.08, 133.0],
  ["M9", 269.08, 167.0], ["M9", 269.08, 171.0], ["M9", 269.08, 175.0], ["M9", 269.08, 179.0], ["M9", 269.08, 183.0], ["M9", 279.08, 167.0], ["M9", 279.08, 171.0], ["M9", 279.08, 175.0], ["M9", 279.08, 179.0], ["M9", 279.08, 183.0],
  ["M9", 319.08, 17.0], ["M9", 319.08, 21.0], ["M9", 319.08, 25.0], ["M9", 319.08, 29.0], ["M9", 319.08, 33.0], ["M9", 329.08, 17.0], ["M9", 329.08, 21.0], ["M9", 329.08, 25.0], ["M9", 329.08, 29.0], ["M9", 329.08, 33.0],
  ["M9", 319.08, 67.0], ["M9", 319.08, 71.0], ["M9", 319.08, 75.0], ["M9", 319.08, 79.0], ["M9", 319.08, 83.0], ["M9", 329.08, 67.0], ["M9", 329.08, 71.0], ["M9", 329.08, 75.0], ["M9", 329.08, 79.0], ["M9", 329.08, 83.0],
  ["M9", 319.08, 117.0], ["M9", 319.08, 121.0], ["M9", 319.08, 125.0], ["M9", 319.08, 129.0], ["M9", 319.08, 133.0], ["M9", 329.08, 117.0], ["M9", 329.08, 121.0], ["M9", 329.08, 125.0], ["M9", 329.08, 129.0], ["M9", 329.08, 133.0],
  ["M9", 319.08, 167.0], ["M9", 319.08, 171.0], ["M9", 319.08, 175.0], ["M9", 319.08, 179.0], ["M9", 319.08, 183.0], ["M9", 329.08, 167.0], ["M9", 329.08, 171.0], ["M9", 329.08, 175.0], ["M9", 329.08, 179.0], ["M9", 329.08, 183.0],
  ["M9", 369.08, 17.0], ["M9", 369.08, 21.0], ["M9", 369.08, 25.0], ["M9", 369.08, 29.0], ["M9", 369.08, 33.0], ["M9", 379.08, 17.0], ["M9", 379.08, 21.0], ["M9", 379.08, 25.0], ["M9", 379.08, 29.0], ["M9", 379.08, 33.0],
  ["M9", 369.08, 67.0], ["M9", 369.08, 71.0], ["M9", 369.08, 75.0], ["M9", 369.08, 79.0], ["M9", 369.08, 83.0], ["M9", 379.08, 67.0], ["M9", 379.08, 71.0], ["M9", 379.08, 75.0], ["M9", 379.08, 79.0], ["M9", 379.08, 83.0],
  ["M9", 369.08, 117.0], ["M9", 369.08, 121.0], ["M9", 369.08, 125.0], ["M9", 369.08, 129.0], ["M9", 369.08, 133.0], ["M9", 379.08, 117.0], ["M9", 379.08, 121.0], ["M9", 379.08, 125.0], ["M9", 379.08, 129.0], ["M9", 379.08, 133.0],
  ["M9", 369.08, 167.0], ["M9", 369.08, 171.0], ["M9", 369.08, 175.0], ["M9", 369.08, 179.0], ["M9", 369.08, 183.0], ["M9", 379.08, 167.0], ["M9", 379.08, 171.0], ["M9", 379.08, 175.0], ["M9", 379.08, 179.0], ["M9", 379.08, 183.0],
]
sources.VSS = [
  ["M9", 44.08, 42.0], ["M9", 44.08, 46.0], ["M9", 44.08, 50.0], ["M9", 44.08, 54.0], ["M9", 44.08, 58.0], ["M9", 54.08, 42.0], ["M9", 54.08, 46.0], ["M9", 54.08, 50.0], ["M9", 54.08, 54.0], ["M9", 54.08, 58.0],
  ["M9", 44.08, 92.0], ["M9", 44.08, 96.0], ["M9", 44.08, 100.0], ["M9", 44.08, 104.0], ["M9", 44.08, 108.0], ["M9", 54.08, 92.0], ["M9", 54.08, 96.0], ["M9", 54.08, 100.0], ["M9", 54.08, 104.0], ["M9", 54.08, 108.0],
  ["M9", 44.08, 142.0], ["M9", 44.08, 146.0], ["M9", 44.08, 150.0], ["M9", 44.08, 154.0], ["M9", 44.08, 158.0], ["M9", 54.08, 142.0], ["M9", 54.08, 146.0], ["M9", 54.08, 150.0], ["M9", 54.08, 154.0], ["M9", 54.08, 158.0],
  ["M9", 44.08, 192.0], ["M9", 44.08, 196.0], ["M9", 44.08, 200.0], ["M9", 44.08, 204.0], ["M9", 44.08, 208.0], ["M9", 54.08, 192.0], ["M9", 54.08, 196.0], ["M9", 54.08, 200.0], ["M9", 54.08, 204.0], ["M9", 54.08, 208.0],
  ["M9", 94.08, 42.0], ["M9", 94.08, 46.0], ["M9", 94.08, 50.0], ["M9", 94.08, 54.0], ["M9", 94.08, 58.0], ["M9", 104.08, 42.0], ["M9", 104.08, 46.0], ["M9", 104.08, 50.0], ["M9", 104.08, 54.0], ["M9", 104.08, 58.0],
  ["M9", 94.08, 92.0], ["M9", 94.08, 96.0], ["M9", 94.08, 100.0], ["M9", 94.08, 104.0], ["M9", 94.08, 108.0], ["M9", 104.08, 92.0], ["M9", 104.08, 96.0], ["M9", 104.08, 100.0], ["M9", 104.08, 104.0], ["M9", 104.08, 108.0],
  ["M9", 94.08, 142.0], ["M9", 94.08, 146.0], ["M9", 94.08, 150.0], ["M9", 94.08, 154.0], ["M9", 94.08, 158.0], ["M9", 104.08, 142.0], ["M9", 104.08, 146.0], ["M9", 104.08, 150.0], ["M9", 104.08, 154.0], ["M9", 104.08, 158.0],
  ["M9", 94.08, 192.0], ["M9", 94.08, 196.0], ["M9", 94.08, 200.0], ["M9", 94.08, 204.0], ["M9", 94.08, 208.0], ["M9", 104.08, 192.0], ["M9", 104.08, 196.0], ["M9", 104.08, 200.0], ["M9", 104.08, 204.0], ["M9", 104.08, 208.0],
  ["M9", 144.08, 42.0], ["M9", 144.08, 46.0], ["M9", 144.08, 50.0], ["M9", 144.08, 54.0], ["M9", 144.08, 58.0], ["M9", 154.08, 42.0], ["M9", 154.08, 46.0], ["M9", 154.08, 50.0], ["M9", 154.08, 54.0], ["M9", 154.08, 58.0],
  ["M9", 144.08, 92.0], ["M9", 144.08, 96.0], ["M9", 144.08, 100.0], ["M9", 144.08, 104.0], ["M9", 144.08, 108.0], ["M9", 154.08, 92.0], ["M9", 154.08, 96.0], ["M9", 154.08, 100.0], ["M9", 154.08, 104.0], ["M9", 154.08, 108.0],
  ["M9", 144.08, 142.0], ["M9", 144.08, 146.0], ["M9", 144.08, 150.0], ["M9", 144.08, 154.0], ["M9", 144.08, 158.0], ["M9", 154.08, 142.0], ["M9", 154.08, 146.0], ["M9", 154.08, 150.0], ["M9", 154.08, 154.0], ["M9", 154.08, 158.0],
  ["M9", 144.08, 192.0], ["M9", 144.08, 196.0], ["M9", 144.08, 200.0], ["M9", 144.08, 204.0], ["M9", 144.08, 208.0], ["M9", 154.08, 192.0], ["M9", 154.08, 196.0], ["M9", 154.08, 200.0], ["M9", 154.08, 204.0], ["M9", 154.08, 208.0],
  ["M9", 194.08, 42.0], ["M9", 194.08, 46.0], ["M9", 194.08, 50.0], ["M9", 194.08, 54.0], ["M9", 194.08, 58.0], ["M9", 204.08, 42.0], ["M9", 204.08, 46.0], ["M9", 204.08, 50.0], ["M9", 204.08, 54.0], ["M9", 204.08, 58.0],
  ["M9", 194.08, 92.0], ["M9", 194.08, 96.0], ["M9", 194.08, 100.0], ["M9", 194.08, 104.0], ["M9", 194.08, 108.0], ["M9", 204.08, 92.0], ["M9", 204.08, 96.0], ["M9", 204.08, 100.0], ["M9", 204.08, 104.0], ["M9", 204.08, 108.0],
  ["M9", 194.08, 142.0], ["M9", 194.08, 146.0], ["M9", 194.08, 150.0], ["M9", 194.08, 154.0], ["M9", 194.08, 158.0], ["M9", 204.08, 142.0], ["M9", 204.08, 146.0], ["M9", 204.08, 150.0], ["M9", 204.08, 154.0], ["M9", 204.08, 158.0],
  ["M9", 194.08, 192.0], ["M9", 194.08, 196.0], ["M9", 194.08, 200.0], ["M9", 194.08, 204.0], ["M9", 194.08, 208.0], ["M9", 204.08, 192.0], ["M9", 204.08, 196.0], ["M9", 204.08, 200.0], ["M9", 204.08, 204.0], ["M9", 204.08, 208.0],
  ["M9", 244.08, 42.0], ["M9", 244.08, 46.0], ["M9", 244.08, 50.0], ["M9", 244.08, 54.0], ["M9", 244.08, 58.0], ["M9", 254.08, 42.0], ["M9", 254.08, 46.0], ["M9", 254.08, 50.0], ["M9", 254.08, 54.0], ["M9", 254.08, 58.0],
  ["M9", 244.08, 92.0], ["M9", 244.08, 96.0], ["M9", 244.08, 100.0], ["M9", 244.08, 104.0], ["M9", 244.08, 108.0], ["M9", 254.08, 92.0], ["M9", 254.08, 96.0], ["M9", 254.08, 100.0], ["M9", 254.08, 104.0], ["M9", 254.08, 108.0],
  ["M9", 244.08, 142.0], ["M9", 244.08, 146.0], ["M9", 244.08, 150.0], ["M9", 244.08, 154.0], ["M9", 244.08, 158.0], ["M9", 254.08, 142.0], ["M9", 254.08, 146.0], ["M9", 254.08, 150.0], ["M9", 254.08, 154.0], ["M9", 254.08, 158.0],
  ["M9", 244.08, 192.0], ["M9", 244.08, 196.0], ["M9", 244.08, 200.0], ["M9", 244.08, 204.0], ["M9", 244.08, 208.0], ["M9", 254.08, 192.0], ["M9", 254.08, 196.0], ["M9", 254.08, 200.0], ["M9", 254.08, 204.0], ["M9", 254.08, 208.0],
  ["M9", 294.08, 42.0], ["M9", 294.08, 46.0], ["M9", 294.08, 50.0], ["M9", 294.08, 54.0], ["M9", 294.08, 58.0], ["M9", 304.08, 42.0], ["M9", 304.08, 46.0], ["M9", 304.08, 50.0], ["M9", 304.08, 54.0], ["M9", 304.08, 58.0],
  ["M9", 294.08, 92.0], ["M9", 294.08, 96.0], ["M9", 294.08, 100.0], ["M9", 294.08, 104.0], ["M9", 294.08, 108.0], ["M9", 304.08, 92.0], ["M9", 304.08, 96.0], ["M9", 304.08, 100.0], ["M9", 304.08, 104.0], ["M9", 304.08, 108.0],
  ["M9", 294.08, 142.0], ["M9", 294.08, 146.0], ["M9", 294.08, 150.0], ["M9", 294.08, 154.0], ["M9", 294.08, 158.0], ["M9", 304.08, 142.0], ["M9", 304.08, 146.0], ["M9", 304.08, 150.0], ["M9", 304.08, 154.0], ["M9", 304.08, 158.0],
  ["M9", 294.08, 192.0], ["M9", 294.08, 196.0], ["M9", 294.08, 200.0], ["M9", 294.08, 204.0], ["M9", 294.08, 208.0], ["M9", 304.08, 192.0], ["M9", 304.08, 196.0], ["M9", 304.08, 200.0], ["M9", 304.08, 204.0], ["M9", 304.08, 208.0],
  ["M9", 344.08, 42.0], ["M9", 344.08, 46.0], ["M9", 344.08, 50.0], ["M9", 344.08, 54.0], ["M9", 344.08, 58.0], ["M9", 354.08, 42.0], ["M9", 354.08, 46.0], ["M9", 354.08, 50.0], ["M9", 354.08, 54.0], ["M9", 354.08, 58.0],
  ["M9", 344.08, 92.0], ["M9", 344.08, 96.0], ["M9", 344.08, 100.0], ["M9", 344.08, 104.0], ["M9", 344.08, 108.0], ["M9", 354.08, 92.0], ["M9", 354.08, 96.0], ["M9", 354.08, 100.0], ["M9", 354.08, 104.0], ["M9", 354.08, 108.0],
  ["M9", 344.08, 142.0], ["M9", 344.08, 146.0], ["M9", 344.08, 150.0], ["M9", 344.08, 154.0], ["M9", 344.08, 158.0], ["M9", 354.08, 142.0], ["M9", 354.08, 146.0], ["M9", 354.08, 150.0], ["M9", 354.08, 154.0], ["M9", 354.08, 158.0],
  ["M9", 344.08, 192.0], ["M9", 344.08, 196.0], ["M9", 344.08, 200.0], ["M9", 344.08, 204.0], ["M9", 344.08, 208.0], ["M9", 354.08, 192.0], ["M9", 354.08, 196.0], ["M9", 354.08, 200.0], ["M9", 354.08, 204.0], ["M9", 354.08, 208.0],
  ["M9", 394.08, 42.0], ["M9", 394.08, 46.0], ["M9", 394.08, 50.0], ["M9", 394.08, 54.0], ["M9", 394.08, 58.0], ["M9", 404.08, 42.0], ["M9", 404.08, 46.0], ["M9", 404.08, 50.0], ["M9", 404.08, 54.0], ["M9", 404.08, 58.0],
  ["M9", 394.08, 92.0], ["M9", 394.08, 96.0], ["M9", 394.08, 100.0], ["M9", 394.08, 104.0], ["M9", 394.08, 108.0], ["M9", 404.08, 92.0], ["M9", 404.08, 96.0], ["M9", 404.08, 100.0], ["M9", 404.08, 104.0], ["M9", 404.08, 108.0],
  ["M9", 394.08, 142.0], ["M9", 394.08, 146.0], ["M9", 394.08, 150.0], ["M9", 394.08, 154.0], ["M9", 394.08, 158.0], ["M9", 404.08, 142.0], ["M9", 404.08, 146.0], ["M9", 404.08, 150.0], ["M9", 404.08, 154.0], ["M9", 404.08, 158.0],
  ["M9", 394.08, 192.0], ["M9", 394.08, 196.0], ["M9", 394.08, 200.0], ["M9", 394.08, 204.0], ["M9", 394.08, 208.0], ["M9", 404.08, 192.0], ["M9", 404.08, 196.0], ["M9", 404.08, 200.0], ["M9", 404.08, 204.0], ["M9", 404.08, 208.0],
]
