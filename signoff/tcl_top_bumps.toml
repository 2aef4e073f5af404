# written by flow/bumps.py from build/tcl_top/final.odb: supply feed points of the 18 x 4 bump array
[power]
sources.VDD = [
  ["M9", 48.668, 23.785],
  ["M9", 48.668, 27.785],
  ["M9", 48.668, 31.785],
  ["M9", 48.668, 35.785],
  ["M9", 48.668, 39.785],
  ["M9", 148.668, 23.785],
  ["M9", 148.668, 27.785],
  ["M9", 148.668, 31.785],
  ["M9", 148.668, 35.785],
  ["M9", 148.668, 39.785],
  ["M9", 248.668, 23.785],
  ["M9", 248.668, 27.785],
  ["M9", 248.668, 31.785],
  ["M9", 248.668, 35.785],
  ["M9", 248.668, 39.785],
  ["M9", 348.668, 23.785],
  ["M9", 348.668, 27.785],
  ["M9", 348.668, 31.785],
  ["M9", 348.668, 35.785],
  ["M9", 348.668, 39.785],
  ["M9", 448.668, 23.785],
  ["M9", 448.668, 27.785],
  ["M9", 448.668, 31.785],
  ["M9", 448.668, 35.785],
  ["M9", 448.668, 39.785],
  ["M9", 548.668, 23.785],
  ["M9", 548.668, 27.785],
  ["M9", 548.668, 31.785],
  ["M9", 548.668, 35.785],
  ["M9", 548.668, 39.785],
  ["M9", 648.668, 23.785],
  ["M9", 648.668, 27.785],
  ["M9", 648.668, 31.785],
  ["M9", 648.668, 35.785],
  ["M9", 648.668, 39.785],
  ["M9", 748.668, 23.785],
  ["M9", 748.668, 27.785],
  ["M9", 748.668, 31.785],
  ["M9", 748.668, 35.785],
  ["M9", 748.668, 39.785],
  ["M9", 848.668, 23.785],
  ["M9", 848.668, 27.785],
  ["M9", 848.668, 31.785],
  ["M9", 848.668, 35.785],
  ["M9", 848.668, 39.785],
  ["M9", 98.668, 73.785],
  ["M9", 98.668, 77.785],
  ["M9", 98.668, 81.785],
  ["M9", 98.668, 85.785],
  ["M9", 98.668, 89.785],
  ["M9", 198.668, 73.785],
  ["M9", 198.668, 77.785],
  ["M9", 198.668, 81.785],
  ["M9", 198.668, 85.785],
  ["M9", 198.668, 89.785],
  ["M9", 298.668, 73.785],
  ["M9", 298.668, 77.785],
  ["M9", 298.668, 81.785],
  ["M9", 298.668, 85.785],
  ["M9", 298.668, 89.785],
  ["M9", 398.668, 73.785],
  ["M9", 398.668, 77.785],
  ["M9", 398.668, 81.785],
  ["M9", 398.668, 85.785],
  ["M9", 398.668, 89.785],
  ["M9", 498.668, 73.785],
  ["M9", 498.668, 77.785],
  ["M9", 498.668, 81.785],
  ["M9", 498.668, 85.785],
  ["M9", 498.668, 89.785],
  ["M9", 598.668, 73.785],
  ["M9", 598.668, 77.785],
  ["M9", 598.668, 81.785],
  ["M9", 598.668, 85.785],
  ["M9", 598.668, 89.785],
  ["M9", 698.668, 73.785],
  ["M9", 698.668, 77.785],
  ["M9", 698.668, 81.785],
  ["M9", 698.668, 85.785],
  ["M9", 698.668, 89.785],
  ["M9", 798.668, 73.785],
  ["M9", 798.668, 77.785],
  ["M9", 798.668, 81.785],
  ["M9", 798.668, 85.785],
  ["M9", 798.668, 89.785],
  ["M9", 898.668, 73.785],
  ["M9", 898.668, 77.785],
  ["M9", 898.668, 81.785],
  ["M9", 898.668, 85.785],
  ["M9", 898.668, 89.785],
  ["M9", 48.668, 123.785],
  ["M9", 48.668, 127.785],
  ["M9", 48.668, 131.785],
  ["M9", 48.668, 135.785],
  ["M9", 48.668, 139.785],
  ["M9", 148.668, 123.785],
  ["M9", 148.668, 127.785],
  ["M9", 148.668, 131.785],
  ["M9", 148.668, 135.785],
  ["M9", 148.668, 139.785],
  ["M9", 248.668, 123.785],
  ["M9", 248.668, 127.785],
  ["M9", 248.668, 131.785],
  ["M9", 248.668, 135.785],
  ["M9", 248.668, 139.785],
  ["M9", 348.668, 123.785],
  ["M9", 348.668, 127.785],
  ["M9", 348.668, 131.785],
  ["M9", 348.668, 135.785],
  ["M9", 348.668, 139.785],
  ["M9", 448.668, 123.785],
  ["M9", 448.668, 127.785],
  ["M9", 448.668, 131.785],
  ["M9", 448.668, 135.785],
  ["M9", 448.668, 139.785],
  ["M9", 548.668, 123.785],
  ["M9", 548.668, 127.785],
  ["M9", 548.668, 131.785],
  ["M9", 548.668, 135.785],
  ["M9", 548.668, 139.785],
  ["M9", 648.668, 123.785],
  ["M9", 648.668, 127.785],
  ["M9", 648.668, 131.785],
  ["M9", 648.668, 135.785],
  ["M9", 648.668, 139.785],
  ["M9", 748.668, 123.785],
  ["M9", 748.668, 127.785],
  ["M9", 748.668, 131.785],
  ["M9", 748.668, 135.785],
  ["M9", 748.668, 139.785],
  ["M9", 848.668, 123.785],
  ["M9", 848.668, 127.785],
  ["M9", 848.668, 131.785],
  ["M9", 848.668, 135.785],
  ["M9", 848.668, 139.785],
  ["M9", 98.668, 173.785],
  ["M9", 98.668, 177.785],
  ["M9", 98.668, 181.785],
  ["M9", 98.668, 185.785],
  ["M9", 98.668, 189.785],
  ["M9", 198.668, 173.785],
  ["M9", 198.668, 177.785],
  ["M9", 198.668, 181.785],
  ["M9", 198.668, 185.785],
  ["M9", 198.668, 189.785],
  ["M9", 298.668, 173.785],
  ["M9", 298.668, 177.785],
  ["M9", 298.668, 181.785],
  ["M9", 298.668, 185.785],
  ["M9", 298.668, 189.785],
  ["M9", 398.668, 173.785],
  ["M9", 398.668, 177.785],
  ["M9", 398.668, 181.785],
  ["M9", 398.668, 185.785],
  ["M9", 398.668, 189.785],
  ["M9", 498.668, 173.785],
  ["M9", 498.668, 177.785],
  ["M9", 498.668, 181.785],
  ["M9", 498.668, 185.785],
  ["M9", 498.668, 189.785],
  ["M9", 598.668, 173.785],
  ["M9", 598.668, 177.785],
  ["M9", 598.668, 181.785],
  ["M9", 598.668, 185.785],
  ["M9", 598.668, 189.785],
  ["M9", 698.668, 173.785],
  ["M9", 698.668, 177.785],
  ["M9", 698.668, 181.785],
  ["M9", 698.668, 185.785],
  ["M9", 698.668, 189.785],
  ["M9", 798.668, 173.785],
  ["M9", 798.668, 177.785],
  ["M9", 798.668, 181.785],
  ["M9", 798.668, 185.785],
  ["M9", 798.668, 189.785],
  ["M9", 898.668, 173.785],
  ["M9", 898.668, 177.785],
  ["M9", 898.668, 181.785],
  ["M9", 898.668, 185.785],
  ["M9", 898.668, 189.785],
]
sources.VSS = [
  ["M9", 95.468, 23.785],
  ["M9", 95.468, 27.785],
  ["M9", 95.468, 31.785],
  ["M9", 95.468, 35.785],
  ["M9", 95.468, 39.785],
  ["M9", 195.468, 23.785],
  ["M9", 195.468, 27.785],
  ["M9", 195.468, 31.785],
  ["M9", 195.468, 35.785],
  ["M9", 195.468, 39.785],
  ["M9", 295.468, 23.785],
  ["M9", 295.468, 27.785],
  ["M9", 295.468, 31.785],
  ["M9", 295.468, 35.785],
  ["M9", 295.468, 39.785],
  ["M9", 395.468, 23.785],
  ["M9", 395.468, 27.785],
  ["M9", 395.468, 31.785],
  ["M9", 395.468, 35.785],
  ["M9", 395.468, 39.785],
  ["M9", 495.468, 23.785],
  ["M9", 495.468, 27.785],
  ["M9", 495.468, 31.785],
  ["M9", 495.468, 35.785],
  ["M9", 495.468, 39.785],
  ["M9", 595.468, 23.785],
  ["M9", 595.468, 27.785],
  ["M9", 595.468, 31.785],
  ["M9", 595.468, 35.785],
  ["M9", 595.468, 39.785],
  ["M9", 695.468, 23.785],
  ["M9", 695.468, 27.785],
  ["M9", 695.468, 31.785],
  ["M9", 695.468, 35.785],
  ["M9", 695.468, 39.785],
  ["M9", 795.468, 23.785],
  ["M9", 795.468, 27.785],
  ["M9", 795.468, 31.785],
  ["M9", 795.468, 35.785],
  ["M9", 795.468, 39.785],
  ["M9", 895.468, 23.785],
  ["M9", 895.468, 27.785],
  ["M9", 895.468, 31.785],
  ["M9", 895.468, 35.785],
  ["M9", 895.468, 39.785],
  ["M9", 45.468, 73.785],
  ["M9", 45.468, 77.785],
  ["M9", 45.468, 81.785],
  ["M9", 45.468, 85.785],
  ["M9", 45.468, 89.785],
  ["M9", 145.468, 73.785],
  ["M9", 145.468, 77.785],
  ["M9", 145.468, 81.785],
  ["M9", 145.468, 85.785],
  ["M9", 145.468, 89.785],
  ["M9", 245.468, 73.785],
  ["M9", 245.468, 77.785],
  ["M9", 245.468, 81.785],
  ["M9", 245.468, 85.785],
  ["M9", 245.468, 89.785],
  ["M9", 345.468, 73.785],
  ["M9", 345.468, 77.785],
  ["M9", 345.468, 81.785],
  ["M9", 345.468, 85.785],
  ["M9", 345.468, 89.785],
  ["M9", 445.468, 73.785],
  ["M9", 445.468, 77.785],
  ["M9", 445.468, 81.785],
  ["M9", 445.468, 85.785],
  ["M9", 445.468, 89.785],
  ["M9", 545.468, 73.785],
  ["M9", 545.468, 77.785],
  ["M9", 545.468, 81.785],
  ["M9", 545.468, 85.785],
  ["M9", 545.468, 89.785],
  ["M9", 645.468, 73.785],
  ["M9", 645.468, 77.785],
  ["M9", 645.468, 81.785],
  ["M9", 645.468, 85.785],
  ["M9", 645.468, 89.785],
  ["M9", 745.468, 73.785],
  ["M9", 745.468, 77.785],
  ["M9", 745.468, 81.785],
  ["M9", 745.468, 85.785],
  ["M9", 745.468, 89.785],
  ["M9", 845.468, 73.785],
  ["M9", 845.468, 77.785],
  ["M9", 845.468, 81.785],
  ["M9", 845.468, 85.785],
  ["M9", 845.468, 89.785],
  ["M9", 95.468, 123.785],
  ["M9", 95.468, 127.785],
  ["M9", 95.468, 131.785],
  ["M9", 95.468, 135.785],
  ["M9", 95.468, 139.785],
  ["M9", 195.468, 123.785],
  ["M9", 195.468, 127.785],
  ["M9", 195.468, 131.785],
  ["M9", 195.468, 135.785],
  ["M9", 195.468, 139.785],
  ["M9", 295.468, 123.785],
  ["M9", 295.468, 127.785],
  ["M9", 295.468, 131.785],
  ["M9", 295.468, 135.785],
  ["M9", 295.468, 139.785],
  ["M9", 395.468, 123.785],
  ["M9", 395.468, 127.785],
  ["M9", 395.468, 131.785],
  ["M9", 395.468, 135.785],
  ["M9", 395.468, 139.785],
  ["M9", 495.468, 123.785],
  ["M9", 495.468, 127.785],
  ["M9", 495.468, 131.785],
  ["M9", 495.468, 135.785],
  ["M9", 495.468, 139.785],
  ["M9", 595.468, 123.785],
  ["M9", 595.468, 127.785],
  ["M9", 595.468, 131.785],
  ["M9", 595.468, 135.785],
  ["M9", 595.468, 139.785],
  ["M9", 695.468, 123.785],
  ["M9", 695.468, 127.785],
  ["M9", 695.468, 131.785],
  ["M9", 695.468, 135.785],
  ["M9", 695.468, 139.785],
  ["M9", 795.468, 123.785],
  ["M9", 795.468, 127.785],
  ["M9", 795.468, 131.785],
  ["M9", 795.468, 135.785],
  ["M9", 795.468, 139.785],
  ["M9", 895.468, 123.785],
  ["M9", 895.468, 127.785],
  ["M9", 895.468, 131.785],
  ["M9", 895.468, 135.785],
  ["M9", 895.468, 139.785],
  ["M9", 45.468, 173.785],
  ["M9", 45.468, 177.785],
  ["M9", 45.468, 181.785],
  ["M9", 45.468, 185.785],
  ["M9", 45.468, 189.785],
  ["M9", 145.468, 173.785],
  ["M9", 145.468, 177.785],
  ["M9", 145.468, 181.785],
  ["M9", 145.468, 185.785],
  ["M9", 145.468, 189.785],
  ["M9", 245.468, 173.785],
  ["M9", 245.468, 177.785],
  ["M9", 245.468, 181.785],
  ["M9", 245.468, 185.785],
  ["M9", 245.468, 189.785],
  ["M9", 345.468, 173.785],
  ["M9", 345.468, 177.785],
  ["M9", 345.468, 181.785],
  ["M9", 345.468, 185.785],
  ["M9", 345.468, 189.785],
  ["M9", 445.468, 173.785],
  ["M9", 445.468, 177.785],
  ["M9", 445.468, 181.785],
  ["M9", 445.468, 185.785],
  ["M9", 445.468, 189.785],
  ["M9", 545.468, 173.785],
  ["M9", 545.468, 177.785],
  ["M9", 545.468, 181.785],
  ["M9", 545.468, 185.785],
  ["M9", 545.468, 189.785],
  ["M9", 645.468, 173.785],
  ["M9", 645.468, 177.785],
  ["M9", 645.468, 181.785],
  ["M9", 645.468, 185.785],
  ["M9", 645.468, 189.785],
  ["M9", 745.468, 173.785],
  ["M9", 745.468, 177.785],
  ["M9", 745.468, 181.785],
  ["M9", 745.468, 185.785],
  ["M9", 745.468, 189.785],
  ["M9", 845.468, 173.785],
  ["M9", 845.468, 177.785],
  ["M9", 845.468, 181.785],
  ["M9", 845.468, 185.785],
  ["M9", 845.468, 189.785],
]
