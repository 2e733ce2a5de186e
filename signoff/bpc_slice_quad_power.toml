# Slice supply bumps, quad floorplan

# Each rail has bumps on the row's 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um,
# wherever the 16 um pad lies inside the 373.68 x 186.84 um outline. A bump feeds every M9 strap whose centre
# lies under its pad at five points each. The quad's denser grid centres VSS straps at 2.58 + 5.4k um and VDD
# straps at 5.28 + 5.4k um, so each bump meets three straps of its rail, and the points must move with them
# if the grid changes.
# Written by scripts/bump_points.py --outline 373.68 186.84 --pitch 5.4 --offset 1.5
[power]
sources.VDD = [
  ["M9", 21.48, 17.0], ["M9", 21.48, 21.0], ["M9", 21.48, 25.0], ["M9", 21.48, 29.0], ["M9", 21.48, 33.0], ["M9", 26.88, 17.0], ["M9", 26.88, 21.0], ["M9", 26.88, 25.0], ["M9", 26.88, 29.0], ["M9", 26.88, 33.0], ["M9", 32.28, 17.0], ["M9", 32.28, 21.0], ["M9", 32.28, 25.0], ["M9", 32.28, 29.0], ["M9", 32.28, 33.0],
  ["M9", 21.48, 67.0], ["M9", 21.48, 71.0], ["M9", 21.48, 75.0], ["M9", 21.48, 79.0], ["M9", 21.48, 83.0], ["M9", 26.88, 67.0], ["M9", 26.88, 71.0], ["M9", 26.88, 75.0], ["M9", 26.88, 79.0], ["M9", 26.88, 83.0], ["M9", 32.28, 67.0], ["M9", 32.28, 71.0], ["M9", 32.28, 75.0], ["M9", 32.28, 79.0], ["M9", 32.28, 83.0],
  ["M9", 21.48, 117.0], ["M9", 21.48, 121.0], ["M9", 21.48, 125.0], ["M9", 21.48, 129.0], ["M9", 21.48, 133.0], ["M9", 26.88, 117.0], ["M9", 26.88, 121.0], ["M9", 26.88, 125.0], ["M9", 26.88, 129.0], ["M9", 26.88, 133.0], ["M9", 32.28, 117.0], ["M9", 32.28, 121.0], ["M9", 32.28, 125.0], ["M9", 32.28, 129.0], ["M9", 32.28, 133.0],
  ["M9", 21.48, 167.0], ["M9", 21.48, 171.0], ["M9", 21.48, 175.0], ["M9", 21.48, 179.0], ["M9", 21.48, 183.0], ["M9", 26.88, 167.0], ["M9", 26.88, 171.0], ["M9", 26.88, 175.0], ["M9", 26.88, 179.0], ["M9", 26.88, 183.0], ["M9", 32.28, 167.0], ["M9", 32.28, 171.0], ["M9", 32.28, 175.0], ["M9", 32.28, 179.0], ["M9", 32.28, 183.0],
  ["M9", 70.08, 17.0], ["M9", 70.08, 21.0], ["M9", 70.08, 25.0], ["M9", 70.08, 29.0], ["M9", 70.08, 33.0], ["M9", 75.48, 17.0], ["M9", 75.48, 21.0], ["M9", 75.48, 25.0], ["M9", 75.48, 29.0], ["M9", 75.48, 33.0], ["M9", 80.88, 17.0], ["M9", 80.88, 21.0], ["M9", 80.88, 25.0], ["M9", 80.88, 29.0], ["M9", 80.88, 33.0],
  ["M9", 70.08, 67.0], ["M9", 70.08, 71.0], ["M9", 70.08, 75.0], ["M9", 70.08, 79.0], ["M9", 70.08, 83.0], ["M9", 75.48, 67.0], ["M9", 75.48, 71.0], ["M9", 75.48, 75.0], ["M9", 75.48, 79.0], ["M9", 75.48, 83.0], ["M9", 80.88, 67.0], ["M9", 80.88, 71.0], ["M9", 80.88, 75.0], ["M9", 80.88, 79.0], ["M9", 80.88, 83.0],
  ["M9", 70.08, 117.0], ["M9", 70.08, 121.0], ["M9", 70.08, 125.0], ["M9", 70.08, 129.0], ["M9", 70.08, 133.0], ["M9", 75.48, 117.0], ["M9", 75.48, 121.0], ["M9", 75.48, 125.0], ["M9", 75.48, 129.0], ["M9", 75.48, 133.0], ["M9", 80.88, 117.0], ["M9", 80.88, 121.0], ["M9", 80.88, 125.0], ["M9", 80.88, 129.0], ["M9", 80.88, 133.0],
  ["M9", 70.08, 167.0], ["M9", 70.08, 171.0], ["M9", 70.08, 175.0], ["M9", 70.08, 179.0], ["M9", 70.08, 183.0], ["M9", 75.48, 167.0], ["M9", 75.48, 171.0], ["M9", 75.48, 175.0], ["M9", 75.48, 179.0], ["M9", 75.48, 183.0], ["M9", 80.88, 167.0], ["M9", 80.88, 171.0], ["M9", 80.88, 175.0], ["M9", 80.88, 179.0], ["M9", 80.88, 183.0],
  ["M9", 118.68, 17.0], ["M9", 118.68, 21.0], ["M9", 118.68, 25.0], ["M9", 118.68, 29.0], ["M9", 118.68, 33.0], ["M9", 124.08, 17.0], ["M9", 124.08, 21.0], ["M9", 124.08, 25.0], ["M9", 124.08, 29.0], ["M9", 124.08, 33.0], ["M9", 129.48, 17.0], ["M9", 129.48, 21.0], ["M9", 129.48, 25.0], ["M9", 129.48, 29.0], ["M9", 129.48, 33.0],
  ["M9", 118.68, 67.0], ["M9", 118.68, 71.0], ["M9", 118.68, 75.0], ["M9", 118.68, 79.0], ["M9", 118.68, 83.0], ["M9", 124.08, 67.0], ["M9", 124.08, 71.0], ["M9", 124.08, 75.0], ["M9", 124.08, 79.0], ["M9", 124.08, 83.0], ["M9", 129.48, 67.0], ["M9", 129.48, 71.0], ["M9", 129.48, 75.0], ["M9", 129.48, 79.0], ["M9", 129.48, 83.0],
  ["M9", 118.68, 117.0], ["M9", 118.68, 121.0], ["M9", 118.68, 125.0], ["M9", 118.68, 129.0], ["M9", 118.68, 133.0], ["M9", 124.08, 117.0], ["M9", 124.08, 121.0], ["M9", 124.08, 125.0], ["M9", 124.08, 129.0], ["M9", 124.08, 133.0], ["M9", 129.48, 117.0], ["M9", 129.48, 121.0], ["M9", 129.48, 125.0], ["M9", 129.48, 129.0], ["M9", 129.48, 133.0],
  ["M9", 118.68, 167.0], ["M9", 118.68, 171.0], ["M9", 118.68, 175.0], ["M9", 118.68, 179.0], ["M9", 118.68, 183.0], ["M9", 124.08, 167.0], ["M9", 124.08, 171.0], ["M9", 124.08, 175.0], ["M9", 124.08, 179.0], ["M9", 124.08, 183.0], ["M9", 129.48, 167.0], ["M9", 129.48, 171.0], ["M9", 129.48, 175.0], ["M9", 129.48, 179.0], ["M9", 129.48, 183.0],
  ["M9", 167.28, 17.0], ["M9", 167.28, 21.0], ["M9", 167.28, 25.0], ["M9", 167.28, 29.0], ["M9", 167.28, 33.0], ["M9", 172.68, 17.0], ["M9", 172.68, 21.0], ["M9", 172.68, 25.0], ["M9", 172.68, 29.0], ["M9", 172.68, 33.0], ["M9", 178.08, 17.0], ["M9", 178.08, 21.0], ["M9", 178.08, 25.0], ["M9", 178.08, 29.0], ["M9", 178.08, 33.0],
  ["M9", 167.28, 67.0], ["M9", 167.28, 71.0], ["M9", 167.28, 75.0], ["M9", 167.28, 79.0], ["M9", 167.28, 83.0], ["M9", 172.68, 67.0], ["M9", 172.68, 71.0], ["M9", 172.68, 75.0], ["M9", 172.68, 79.0], ["M9", 172.68, 83.0], ["M9", 178.08, 67.0], ["M9", 178.08, 71.0], ["M9", 178.08, 75.0], ["M9", 178.08, 79.0], ["M9", 178.08, 83.0],
  ["M9", 167.28, 117.0], ["M9", 167.28, 121.0], ["M9", 167.28, 125.0], ["M9", 167.28, 129.0], ["M9", 167.28, 133.0], ["M9", 172.68, 117.0], ["M9", 172.68, 121.0], ["M9", 172.68, 125.0], ["M9", 172.68, 129.0], ["M9", 172.68, 133.0], ["M9", 178.08, 117.0], ["M9", 178.08, 121.0], ["M9", 178.08, 125.0], ["M9", 178.08, 129.0], ["M9", 178.08, 133.0],
  ["M9", 167.28, 167.0], ["M9", 167.28, 171.0], ["M9", 167.28, 175.0], ["M9", 167.28, 179.0], ["M9", 167.28, 183.0], ["M9", 172.68, 167.0], ["M9", 172.68, 171.0], ["M9", 172.68, 175.0], ["M9", 172.68, 179.0], ["M9", 172.68, 183.0], ["M9", 178.08, 167.0], ["M9", 178.08, 171.0], ["M9", 178.08, 175.0], ["M9", 178.08, 179.0], ["M9", 178.08, 183.0],
  ["M9", 221.28, 17.0], ["M9", 221.28, 21.0], ["M9", 221.28, 25.0], ["M9", 221.28, 29.0], ["M9", 221.28, 33.0], ["M9", 226.68, 17.0], ["M9", 226.68, 21.0], ["M9", 226.68, 25.0], ["M9", 226.68, 29.0], ["M9", 226.68, 33.0], ["M9", 232.08, 17.0], ["M9", 232.08, 21.0], ["M9", 232.08, 25.0], ["M9", 232.08, 29.0], ["M9", 232.08, 33.0],
  ["M9", 221.28, 67.0], ["M9", 221.28, 71.0], ["M9", 221.28, 75.0], ["M9", 221.28, 79.0], ["M9", 221.28, 83.0], ["M9", 226.68, 67.0], ["M9", 226.68, 71.0], ["M9", 226.68, 75.0], ["M9", 226.68, 79.0], ["M9", 226.68, 83.0], ["M9", 232.08, 67.0], ["M9", 232.08, 71.0], ["M9", 232.08, 75.0], ["M9", 232.08, 79.0], ["M9", 232.08, 83.0],
  ["M9", 221.28, 117.0], ["M9", 221.28, 121.0], ["M9", 221.28, 125.0], ["M9", 221.28, 129.0], ["M9", 221.28, 133.0], ["M9", 226.68, 117.0], ["M9", 226.68, 121.0], ["M9", 226.68, 125.0], ["M9", 226.68, 129.0], ["M9", 226.68, 133.0], ["M9", 232.08, 117.0], ["M9", 232.08, 121.0], ["M9", 232.08, 125.0], ["M9", 232.08, 129.0], ["M9", 232.08, 133.0],
  ["M9", 221.28, 167.0], ["M9", 221.28, 171.0], ["M9", 221.28, 175.0], ["M9", 221.28, 179.0], ["M9", 221.28, 183.0], ["M9", 226.68, 167.0], ["M9", 226.68, 171.0], ["M9", 226.68, 175.0], ["M9", 226.68, 179.0], ["M9", 226.68, 183.0], ["M9", 232.08, 167.0], ["M9", 232.08, 171.0], ["M9", 232.08, 175.0], ["M9", 232.08, 179.0], ["M9", 232.08, 183.0],
  ["M9", 269.88, 17.0], ["M9", 269.88, 21.0], ["M9", 269.88, 25.0], ["M9", 269.88, 29.0], ["M9", 269.88, 33.0], ["M9", 275.28, 17.0], ["M9", 275.28, 21.0], ["M9", 275.28, 25.0], ["M9", 275.28, 29.0], ["M9", 275.28, 33.0], ["M9", 280.68, 17.0], ["M9", 280.68, 21.0], ["M9", 280.68, 25.0], ["M9", 280.68, 29.0], ["M9", 280.68, 33.0],
  ["M9", 269.88, 67.0], ["M9", 269.88, 71.0], ["M9", 269.88, 75.0], ["M9", 269.88, 79.0], ["M9", 269.88, 83.0], ["M9", 275.28, 67.0], ["M9", 275.28, 71.0], ["M9", 275.28, 75.0], ["M9", 275.28, 79.0], ["M9", 275.28, 83.0], ["M9", 280.68, 67.0], ["M9", 280.68, 71.0], ["M9", 280.68, 75.0], ["M9", 280.68, 79.0], ["M9", 280.68, 83.0],
  ["M9", 269.88, 117.0], ["M9", 269.88, 121.0], ["M9", 269.88, 125.0], ["M9", 269.88, 129.0], ["M9", 269.88, 133.0], ["M9", 275.28, 117.0], ["M9", 275.28, 121.0], ["M9", 275.28, 125.0], ["M9", 275.28, 129.0], ["M9", 275.28, 133.0], ["M9", 280.68, 117.0], ["M9", 280.68, 121.0], ["M9", 280.68, 125.0], ["M9", 280.68, 129.0], ["M9", 280.68, 133.0],
  ["M9", 269.88, 167.0], ["M9", 269.88, 171.0], ["M9", 269.88, 175.0], ["M9", 269.88, 179.0], ["M9", 269.88, 183.0], ["M9", 275.28, 167.0], ["M9", 275.28, 171.0], ["M9", 275.28, 175.0], ["M9", 275.28, 179.0], ["M9", 275.28, 183.0], ["M9", 280.68, 167.0], ["M9", 280.68, 171.0], ["M9", 280.68, 175.0], ["M9", 280.68, 179.0], ["M9", 280.68, 183.0],
  ["M9", 318.48, 17.0], ["M9", 318.48, 21.0], ["M9", 318.48, 25.0], ["M9", 318.48, 29.0], ["M9", 318.48, 33.0], ["M9", 323.88, 17.0], ["M9", 323.88, 21.0], ["M9", 323.88, 25.0], ["M9", 323.88, 29.0], ["M9", 323.88, 33.0], ["M9", 329.28, 17.0], ["M9", 329.28, 21.0], ["M9", 329.28, 25.0], ["M9", 329.28, 29.0], ["M9", 329.28, 33.0],
  ["M9", 318.48, 67.0], ["M9", 318.48, 71.0], ["M9", 318.48, 75.0], ["M9", 318.48, 79.0], ["M9", 318.48, 83.0], ["M9", 323.88, 67.0], ["M9", 323.88, 71.0], ["M9", 323.88, 75.0], ["M9", 323.88, 79.0], ["M9", 323.88, 83.0], ["M9", 329.28, 67.0], ["M9", 329.28, 71.0], ["M9", 329.28, 75.0], ["M9", 329.28, 79.0], ["M9", 329.28, 83.0],
  ["M9", 318.48, 117.0], ["M9", 318.48, 121.0], ["M9", 318.48, 125.0], ["M9", 318.48, 129.0], ["M9", 318.48, 133.0], ["M9", 323.88, 117.0], ["M9", 323.88, 121.0], ["M9", 323.88, 125.0], ["M9", 323.88, 129.0], ["M9", 323.88, 133.0], ["M9", 329.28, 117.0], ["M9", 329.28, 121.0], ["M9", 329.28, 125.0], ["M9", 329.28, 129.0], ["M9", 329.28, 133.0],
  ["M9", 318.48, 167.0], ["M9", 318.48, 171.0], ["M9", 318.48, 175.0], ["M9", 318.48, 179.0], ["M9", 318.48, 183.0], ["M9", 323.88, 167.0], ["M9", 323.88, 171.0], ["M9", 323.88, 175.0], ["M9", 323.88, 179.0], ["M9", 323.88, 183.0], ["M9", 329.28, 167.0], ["M9", 329.28, 171.0], ["M9", 329.28, 175.0], ["M9", 329.28, 179.0], ["M9", 329.28, 183.0],
]
sources.VSS = [
  ["M9", 45.78, 42.0], ["M9", 45.78, 46.0], ["M9", 45.78, 50.0], ["M9", 45.78, 54.0], ["M9", 45.78, 58.0], ["M9", 51.18, 42.0], ["M9", 51.18, 46.0], ["M9", 51.18, 50.0], ["M9", 51.18, 54.0], ["M9", 51.18, 58.0], ["M9", 56.58, 42.0], ["M9", 56.58, 46.0], ["M9", 56.58, 50.0], ["M9", 56.58, 54.0], ["M9", 56.58, 58.0],
  ["M9", 45.78, 92.0], ["M9", 45.78, 96.0], ["M9", 45.78, 100.0], ["M9", 45.78, 104.0], ["M9", 45.78, 108.0], ["M9", 51.18, 92.0], ["M9", 51.18, 96.0], ["M9", 51.18, 100.0], ["M9", 51.18, 104.0], ["M9", 51.18, 108.0], ["M9", 56.58, 92.0], ["M9", 56.58, 96.0], ["M9", 56.58, 100.0], ["M9", 56.58, 104.0], ["M9", 56.58, 108.0],
  ["M9", 45.78, 142.0], ["M9", 45.78, 146.0], ["M9", 45.78, 150.0], ["M9", 45.78, 154.0], ["M9", 45.78, 158.0], ["M9", 51.18, 142.0], ["M9", 51.18, 146.0], ["M9", 51.18, 150.0], ["M9", 51.18, 154.0], ["M9", 51.18, 158.0], ["M9", 56.58, 142.0], ["M9", 56.58, 146.0], ["M9", 56.58, 150.0], ["M9", 56.58, 154.0], ["M9", 56.58, 158.0],
  ["M9", 94.38, 42.0], ["M9", 94.38, 46.0], ["M9", 94.38, 50.0], ["M9", 94.38, 54.0], ["M9", 94.38, 58.0], ["M9", 99.78, 42.0], ["M9", 99.78, 46.0], ["M9", 99.78, 50.0], ["M9", 99.78, 54.0], ["M9", 99.78, 58.0], ["M9", 105.18, 42.0], ["M9", 105.18, 46.0], ["M9", 105.18, 50.0], ["M9", 105.18, 54.0], ["M9", 105.18, 58.0],
  ["M9", 94.38, 92.0], ["M9", 94.38, 96.0], ["M9", 94.38, 100.0], ["M9", 94.38, 104.0], ["M9", 94.38, 108.0], ["M9", 99.78, 92.0], ["M9", 99.78, 96.0], ["M9", 99.78, 100.0], ["M9", 99.78, 104.0], ["M9", 99.78, 108.0], ["M9", 105.18, 92.0], ["M9", 105.18, 96.0], ["M9", 105.18, 100.0], ["M9", 105.18, 104.0], ["M9", 105.18, 108.0],
  ["M9", 94.38, 142.0], ["M9", 94.38, 146.0], ["M9", 94.38, 150.0], ["M9", 94.38, 154.0], ["M9", 94.38, 158.0], ["M9", 99.78, 142.0], ["M9", 99.78, 146.0], ["M9", 99.78, 150.0], ["M9", 99.78, 154.0], ["M9", 99.78, 158.0], ["M9", 105.18, 142.0], ["M9", 105.18, 146.0], ["M9", 105.18, 150.0], ["M9", 105.18, 154.0], ["M9", 105.18, 158.0],
  ["M9", 142.98, 42.0], ["M9", 142.98, 46.0], ["M9", 142.98, 50.0], ["M9", 142.98, 54.0], ["M9", 142.98, 58.0], ["M9", 148.38, 42.0], ["M9", 148.38, 46.0], ["M9", 148.38, 50.0], ["M9", 148.38, 54.0], ["M9", 148.38, 58.0], ["M9", 153.78, 42.0], ["M9", 153.78, 46.0], ["M9", 153.78, 50.0], ["M9", 153.78, 54.0], ["M9", 153.78, 58.0],
  ["M9", 142.98, 92.0], ["M9", 142.98, 96.0], ["M9", 142.98, 100.0], ["M9", 142.98, 104.0], ["M9", 142.98, 108.0], ["M9", 148.38, 92.0], ["M9", 148.38, 96.0], ["M9", 148.38, 100.0], ["M9", 148.38, 104.0], ["M9", 148.38, 108.0], ["M9", 153.78, 92.0], ["M9", 153.78, 96.0], ["M9", 153.78, 100.0], ["M9", 153.78, 104.0], ["M9", 153.78, 108.0],
  ["M9", 142.98, 142.0], ["M9", 142.98, 146.0], ["M9", 142.98, 150.0], ["M9", 142.98, 154.0], ["M9", 142.98, 158.0], ["M9", 148.38, 142.0], ["M9", 148.38, 146.0], ["M9", 148.38, 150.0], ["M9", 148.38, 154.0], ["M9", 148.38, 158.0], ["M9", 153.78, 142.0], ["M9", 153.78, 146.0], ["M9", 153.78, 150.0], ["M9", 153.78, 154.0], ["M9", 153.78, 158.0],
  ["M9", 196.98, 42.0], ["M9", 196.98, 46.0], ["M9", 196.98, 50.0], ["M9", 196.98, 54.0], ["M9", 196.98, 58.0], ["M9", 202.38, 42.0], ["M9", 202.38, 46.0], ["M9", 202.38, 50.0], ["M9", 202.38, 54.0], ["M9", 202.38, 58.0], ["M9", 207.78, 42.0], ["M9", 207.78, 46.0], ["M9", 207.78, 50.0], ["M9", 207.78, 54.0], ["M9", 207.78, 58.0],
  ["M9", 196.98, 92.0], ["M9", 196.98, 96.0], ["M9", 196.98, 100.0], ["M9", 196.98, 104.0], ["M9", 196.98, 108.0], ["M9", 202.38, 92.0], ["M9", 202.38, 96.0], ["M9", 202.38, 100.0], ["M9", 202.38, 104.0], ["M9", 202.38, 108.0], ["M9", 207.78, 92.0], ["M9", 207.78, 96.0], ["M9", 207.78, 100.0], ["M9", 207.78, 104.0], ["M9", 207.78, 108.0],
  ["M9", 196.98, 142.0], ["M9", 196.98, 146.0], ["M9", 196.98, 150.0], ["M9", 196.98, 154.0], ["M9", 196.98, 158.0], ["M9", 202.38, 142.0], ["M9", 202.38, 146.0], ["M9", 202.38, 150.0], ["M9", 202.38, 154.0], ["M9", 202.38, 158.0], ["M9", 207.78, 142.0], ["M9", 207.78, 146.0], ["M9", 207.78, 150.0], ["M9", 207.78, 154.0], ["M9", 207.78, 158.0],
  ["M9", 245.58, 42.0], ["M9", 245.58, 46.0], ["M9", 245.58, 50.0], ["M9", 245.58, 54.0], ["M9", 245.58, 58.0], ["M9", 250.98, 42.0], ["M9", 250.98, 46.0], ["M9", 250.98, 50.0], ["M9", 250.98, 54.0], ["M9", 250.98, 58.0], ["M9", 256.38, 42.0], ["M9", 256.38, 46.0], ["M9", 256.38, 50.0], ["M9", 256.38, 54.0], ["M9", 256.38, 58.0],
  ["M9", 245.58, 92.0], ["M9", 245.58, 96.0], ["M9", 245.58, 100.0], ["M9", 245.58, 104.0], ["M9", 245.58, 108.0], ["M9", 250.98, 92.0], ["M9", 250.98, 96.0], ["M9", 250.98, 100.0], ["M9", 250.98, 104.0], ["M9", 250.98, 108.0], ["M9", 256.38, 92.0], ["M9", 256.38, 96.0], ["M9", 256.38, 100.0], ["M9", 256.38, 104.0], ["M9", 256.38, 108.0],
  ["M9", 245.58, 142.0], ["M9", 245.58, 146.0], ["M9", 245.58, 150.0], ["M9", 245.58, 154.0], ["M9", 245.58, 158.0], ["M9", 250.98, 142.0], ["M9", 250.98, 146.0], ["M9", 250.98, 150.0], ["M9", 250.98, 154.0], ["M9", 250.98, 158.0], ["M9", 256.38, 142.0], ["M9", 256.38, 146.0], ["M9", 256.38, 150.0], ["M9", 256.38, 154.0], ["M9", 256.38, 158.0],
  ["M9", 294.18, 42.0], ["M9", 294.18, 46.0], ["M9", 294.18, 50.0], ["M9", 294.18, 54.0], ["M9", 294.18, 58.0], ["M9", 299.58, 42.0], ["M9", 299.58, 46.0], ["M9", 299.58, 50.0], ["M9", 299.58, 54.0], ["M9", 299.58, 58.0], ["M9", 304.98, 42.0], ["M9", 304.98, 46.0], ["M9", 304.98, 50.0], ["M9", 304.98, 54.0], ["M9", 304.98, 58.0],
  ["M9", 294.18, 92.0], ["M9", 294.18, 96.0], ["M9", 294.18, 100.0], ["M9", 294.18, 104.0], ["M9", 294.18, 108.0], ["M9", 299.58, 92.0], ["M9", 299.58, 96.0], ["M9", 299.58, 100.0], ["M9", 299.58, 104.0], ["M9", 299.58, 108.0], ["M9", 304.98, 92.0], ["M9", 304.98, 96.0], ["M9", 304.98, 100.0], ["M9", 304.98, 104.0], ["M9", 304.98, 108.0],
  ["M9", 294.18, 142.0], ["M9", 294.18, 146.0], ["M9", 294.18, 150.0], ["M9", 294.18, 154.0], ["M9", 294.18, 158.0], ["M9", 299.58, 142.0], ["M9", 299.58, 146.0], ["M9", 299.58, 150.0], ["M9", 299.58, 154.0], ["M9", 299.58, 158.0], ["M9", 304.98, 142.0], ["M9", 304.98, 146.0], ["M9", 304.98, 150.0], ["M9", 304.98, 154.0], ["M9", 304.98, 158.0],
  ["M9", 342.78, 42.0], ["M9", 342.78, 46.0], ["M9", 342.78, 50.0], ["M9", 342.78, 54.0], ["M9", 342.78, 58.0], ["M9", 348.18, 42.0], ["M9", 348.18, 46.0], ["M9", 348.18, 50.0], ["M9", 348.18, 54.0], ["M9", 348.18, 58.0], ["M9", 353.58, 42.0], ["M9", 353.58, 46.0], ["M9", 353.58, 50.0], ["M9", 353.58, 54.0], ["M9", 353.58, 58.0],
  ["M9", 342.78, 92.0], ["M9", 342.78, 96.0], ["M9", 342.78, 100.0], ["M9", 342.78, 104.0], ["M9", 342.78, 108.0], ["M9", 348.18, 92.0], ["M9", 348.18, 96.0], ["M9", 348.18, 100.0], ["M9", 348.18, 104.0], ["M9", 348.18, 108.0], ["M9", 353.58, 92.0], ["M9", 353.58, 96.0], ["M9", 353.58, 100.0], ["M9", 353.58, 104.0], ["M9", 353.58, 108.0],
  ["M9", 342.78, 142.0], ["M9", 342.78, 146.0], ["M9", 342.78, 150.0], ["M9", 342.78, 154.0], ["M9", 342.78, 158.0], ["M9", 348.18, 142.0], ["M9", 348.18, 146.0], ["M9", 348.18, 150.0], ["M9", 348.18, 154.0], ["M9", 348.18, 158.0], ["M9", 353.58, 142.0], ["M9", 353.58, 146.0], ["M9", 353.58, 150.0], ["M9", 353.58, 154.0], ["M9", 353.58, 158.0],
]
