[power]
# written by flow/power_sources.py from the M9 straps of the floorplan DEF
sources.VDD = [
    ["M9", 31.012, 19.000],
    ["M9", 31.012, 25.000],
    ["M9", 31.012, 31.000],
    ["M9", 23.012, 19.000],
    ["M9", 23.012, 25.000],
    ["M9", 23.012, 31.000],
    ["M9", 79.012, 19.000],
    ["M9", 79.012, 25.000],
    ["M9", 79.012, 31.000],
    ["M9", 71.012, 19.000],
    ["M9", 71.012, 25.000],
    ["M9", 71.012, 31.000],
    ["M9", 127.012, 19.000],
    ["M9", 127.012, 25.000],
    ["M9", 127.012, 31.000],
    ["M9", 119.012, 19.000],
    ["M9", 119.012, 25.000],
    ["M9", 119.012, 31.000],
    ["M9", 175.012, 19.000],
    ["M9", 175.012, 25.000],
    ["M9", 175.012, 31.000],
    ["M9", 167.012, 19.000],
    ["M9", 167.012, 25.000],
    ["M9", 167.012, 31.000],
    ["M9", 231.012, 19.000],
    ["M9", 231.012, 25.000],
    ["M9", 231.012, 31.000],
    ["M9", 223.012, 19.000],
    ["M9", 223.012, 25.000],
    ["M9", 223.012, 31.000],
    ["M9", 279.012, 19.000],
    ["M9", 279.012, 25.000],
    ["M9", 279.012, 31.000],
    ["M9", 271.012, 19.000],
    ["M9", 271.012, 25.000],
    ["M9", 271.012, 31.000],
    ["M9", 319.012, 19.000],
    ["M9", 319.012, 25.000],
    ["M9", 319.012, 31.000],
    ["M9", 31.012, 69.000],
    ["M9", 31.012, 75.000],
    ["M9", 31.012, 81.000],
    ["M9", 23.012, 69.000],
    ["M9", 23.012, 75.000],
    ["M9", 23.012, 81.000],
    ["M9", 79.012, 69.000],
    ["M9", 79.012, 75.000],
    ["M9", 79.012, 81.000],
    ["M9", 71.012, 69.000],
    ["M9", 71.012, 75.000],
    ["M9", 71.012, 81.000],
    ["M9", 127.012, 69.000],
    ["M9", 127.012, 75.000],
    ["M9", 127.012, 81.000],
    ["M9", 119.012, 69.000],
    ["M9", 119.012, 75.000],
    ["M9", 119.012, 81.000],
    ["M9", 175.012, 69.000],
    ["M9", 175.012, 75.000],
    ["M9", 175.012, 81.000],
    ["M9", 167.012, 69.000],
    ["M9", 167.012, 75.000],
    ["M9", 167.012, 81.000],
    ["M9", 231.012, 69.000],
    ["M9", 231.012, 75.000],
    ["M9", 231.012, 81.000],
    ["M9", 223.012, 69.000],
    ["M9", 223.012, 75.000],
    ["M9", 223.012, 81.000],
    ["M9", 279.012, 69.000],
    ["M9", 279.012, 75.000],
    ["M9", 279.012, 81.000],
    ["M9", 271.012, 69.000],
    ["M9", 271.012, 75.000],
    ["M9", 271.012, 81.000],
    ["M9", 319.012, 69.000],
    ["M9", 319.012, 75.000],
    ["M9", 319.012, 81.000],
    ["M9", 31.012, 119.000],
    ["M9", 31.012, 125.000],
    ["M9", 31.012, 131.000],
    ["M9", 23.012, 119.000],
    ["M9", 23.012, 125.000],
    ["M9", 23.012, 131.000],
    ["M9", 79.012, 119.000],
    ["M9", 79.012, 125.000],
    ["M9", 79.012, 131.000],
    ["M9", 71.012, 119.000],
    ["M9", 71.012, 125.000],
    ["M9", 71.012, 131.000],
    ["M9", 127.012, 119.000],
    ["M9", 127.012, 125.000],
    ["M9", 127.012, 131.000],
    ["M9", 119.012, 119.000],
    ["M9", 119.012, 125.000],
    ["M9", 119.012, 131.000],
    ["M9", 175.012, 119.000],
    ["M9", 175.012, 125.000],
    ["M9", 175.012, 131.000],
    ["M9", 167.012, 119.000],
    ["M9", 167.012, 125.000],
    ["M9", 167.012, 131.000],
    ["M9", 231.012, 119.000],
    ["M9", 231.012, 125.000],
    ["M9", 231.012, 131.000],
    ["M9", 223.012, 119.000],
    ["M9", 223.012, 125.000],
    ["M9", 223.012, 131.000],
    ["M9", 279.012, 119.000],
    ["M9", 279.012, 125.000],
    ["M9", 279.012, 131.000],
    ["M9", 271.012, 119.000],
    ["M9", 271.012, 125.000],
    ["M9", 271.012, 131.000],
    ["M9", 319.012, 119.000],
    ["M9", 319.012, 125.000],
    ["M9", 319.012, 131.000],
    ["M9", 31.012, 169.000],
    ["M9", 31.012, 175.000],
    ["M9", 31.012, 181.000],
    ["M9", 23.012, 169.000],
    ["M9", 23.012, 175.000],
    ["M9", 23.012, 181.000],
    ["M9", 79.012, 169.000],
    ["M9", 79.012, 175.000],
    ["M9", 79.012, 181.000],
    ["M9", 71.012, 169.000],
    ["M9", 71.012, 175.000],
    ["M9", 71.012, 181.000],
    ["M9", 127.012, 169.000],
    ["M9", 127.012, 175.000],
    ["M9", 127.012, 181.000],
    ["M9", 119.012, 169.000],
    ["M9", 119.012, 175.000],
    ["M9", 119.012, 181.000],
    ["M9", 175.012, 169.000],
    ["M9", 175.012, 175.000],
    ["M9", 175.012, 181.000],
    ["M9", 167.012, 169.000],
    ["M9", 167.012, 175.000],
    ["M9", 167.012, 181.000],
    ["M9", 231.012, 169.000],
    ["M9", 231.012, 175.000],
    ["M9", 231.012, 181.000],
    ["M9", 223.012, 169.000],
    ["M9", 223.012, 175.000],
    ["M9", 223.012, 181.000],
    ["M9", 279.012, 169.000],
    ["M9", 279.012, 175.000],
    ["M9", 279.012, 181.000],
    ["M9", 271.012, 169.000],
    ["M9", 271.012, 175.000],
    ["M9", 271.012, 181.000],
    ["M9", 319.012, 169.000],
    ["M9", 319.012, 175.000],
    ["M9", 319.012, 181.000],
    ["M9", 31.012, 219.000],
    ["M9", 31.012, 225.000],
    ["M9", 31.012, 231.000],
    ["M9", 23.012, 219.000],
    ["M9", 23.012, 225.000],
    ["M9", 23.012, 231.000],
    ["M9", 79.012, 219.000],
    ["M9", 79.012, 225.000],
    ["M9", 79.012, 231.000],
    ["M9", 71.012, 219.000],
    ["M9", 71.012, 225.000],
    ["M9", 71.012, 231.000],
    ["M9", 127.012, 219.000],
    ["M9", 127.012, 225.000],
    ["M9", 127.012, 231.000],
    ["M9", 119.012, 219.000],
    ["M9", 119.012, 225.000],
    ["M9", 119.012, 231.000],
    ["M9", 175.012, 219.000],
    ["M9", 175.012, 225.000],
    ["M9", 175.012, 231.000],
    ["M9", 167.012, 219.000],
    ["M9", 167.012, 225.000],
    ["M9", 167.012, 231.000],
    ["M9", 231.012, 219.000],
    ["M9", 231.012, 225.000],
    ["M9", 231.012, 231.000],
    ["M9", 223.012, 219.000],
    ["M9", 223.012, 225.000],
    ["M9", 223.012, 231.000],
    ["M9", 279.012, 219.000],
    ["M9", 279.012, 225.000],
    ["M9", 279.012, 231.000],
    ["M9", 271.012, 219.000],
    ["M9", 271.012, 225.000],
    ["M9", 271.012, 231.000],
    ["M9", 319.012, 219.000],
    ["M9", 319.012, 225.000],
    ["M9", 319.012, 231.000],
]
sources.VSS = [
    ["M9", 3.012, 6.000],
    ["M9", 51.012, 6.000],
    ["M9", 43.012, 6.000],
    ["M9", 107.012, 6.000],
    ["M9", 99.012, 6.000],
    ["M9", 155.012, 6.000],
    ["M9", 147.012, 6.000],
    ["M9", 203.012, 6.000],
    ["M9", 195.012, 6.000],
    ["M9", 251.012, 6.000],
    ["M9", 243.012, 6.000],
    ["M9", 307.012, 6.000],
    ["M9", 299.012, 6.000],
    ["M9", 3.012, 44.000],
    ["M9", 3.012, 50.000],
    ["M9", 3.012, 56.000],
    ["M9", 51.012, 44.000],
    ["M9", 51.012, 50.000],
    ["M9", 51.012, 56.000],
    ["M9", 43.012, 44.000],
    ["M9", 43.012, 50.000],
    ["M9", 43.012, 56.000],
    ["M9", 107.012, 44.000],
    ["M9", 107.012, 50.000],
    ["M9", 107.012, 56.000],
    ["M9", 99.012, 44.000],
    ["M9", 99.012, 50.000],
    ["M9", 99.012, 56.000],
    ["M9", 155.012, 44.000],
    ["M9", 155.012, 50.000],
    ["M9", 155.012, 56.000],
    ["M9", 147.012, 44.000],
    ["M9", 147.012, 50.000],
    ["M9", 147.012, 56.000],
    ["M9", 203.012, 44.000],
    ["M9", 203.012, 50.000],
    ["M9", 203.012, 56.000],
    ["M9", 195.012, 44.000],
    ["M9", 195.012, 50.000],
    ["M9", 195.012, 56.000],
    ["M9", 251.012, 44.000],
    ["M9", 251.012, 50.000],
    ["M9", 251.012, 56.000],
    ["M9", 243.012, 44.000],
    ["M9", 243.012, 50.000],
    ["M9", 243.012, 56.000],
    ["M9", 307.012, 44.000],
    ["M9", 307.012, 50.000],
    ["M9", 307.012, 56.000],
    ["M9", 299.012, 44.000],
    ["M9", 299.012, 50.000],
    ["M9", 299.012, 56.000],
    ["M9", 3.012, 94.000],
    ["M9", 3.012, 100.000],
    ["M9", 3.012, 106.000],
    ["M9", 51.012, 94.000],
    ["M9", 51.012, 100.000],
    ["M9", 51.012, 106.000],
    ["M9", 43.012, 94.000],
    ["M9", 43.012, 100.000],
    ["M9", 43.012, 106.000],
    ["M9", 107.012, 94.000],
    ["M9", 107.012, 100.000],
    ["M9", 107.012, 106.000],
    ["M9", 99.012, 94.000],
    ["M9", 99.012, 100.000],
    ["M9", 99.012, 106.000],
    ["M9", 155.012, 94.000],
    ["M9", 155.012, 100.000],
    ["M9", 155.012, 106.000],
    ["M9", 147.012, 94.000],
    ["M9", 147.012, 100.000],
    ["M9", 147.012, 106.000],
    ["M9", 203.012, 94.000],
    ["M9", 203.012, 100.000],
    ["M9", 203.012, 106.000],
    ["M9", 195.012, 94.000],
    ["M9", 195.012, 100.000],
    ["M9", 195.012, 106.000],
    ["M9", 251.012, 94.000],
    ["M9", 251.012, 100.000],
    ["M9", 251.012, 106.000],
    ["M9", 243.012, 94.000],
    ["M9", 243.012, 100.000],
    ["M9", 243.012, 106.000],
    ["M9", 307.012, 94.000],
    ["M9", 307.012, 100.000],
    ["M9", 307.012, 106.000],
    ["M9", 299.012, 94.000],
    ["M9", 299.012, 100.000],
    ["M9", 299.012, 106.000],
    ["M9", 3.012, 144.000],
    ["M9", 3.012, 150.000],
    ["M9", 3.012, 156.000],
    ["M9", 51.012, 144.000],
    ["M9", 51.012, 150.000],
    ["M9", 51.012, 156.000],
    ["M9", 43.012, 144.000],
    ["M9", 43.012, 150.000],
    ["M9", 43.012, 156.000],
    ["M9", 107.012, 144.000],
    ["M9", 107.012, 150.000],
    ["M9", 107.012, 156.000],
    ["M9", 99.012, 144.000],
    ["M9", 99.012, 150.000],
    ["M9", 99.012, 156.000],
    ["M9", 155.012, 144.000],
    ["M9", 155.012, 150.000],
    ["M9", 155.012, 156.000],
    ["M9", 147.012, 144.000],
    ["M9", 147.012, 150.000],
    ["M9", 147.012, 156.000],
    ["M9", 203.012, 144.000],
    ["M9", 203.012, 150.000],
    ["M9", 203.012, 156.000],
    ["M9", 195.012, 144.000],
    ["M9", 195.012, 150.000],
    ["M9", 195.012, 156.000],
    ["M9", 251.012, 144.000],
    ["M9", 251.012, 150.000],
    ["M9", 251.012, 156.000],
    ["M9", 243.012, 144.000],
    ["M9", 243.012, 150.000],
    ["M9", 243.012, 156.000],
    ["M9", 307.012, 144.000],
    ["M9", 307.012, 150.000],
    ["M9", 307.012, 156.000],
    ["M9", 299.012, 144.000],
    ["M9", 299.012, 150.000],
    ["M9", 299.012, 156.000],
    ["M9", 3.012, 194.000],
    ["M9", 3.012, 200.000],
    ["M9", 3.012, 206.000],
    ["M9", 51.012, 194.000],
    ["M9", 51.012, 200.000],
    ["M9", 51.012, 206.000],
    ["M9", 43.012, 194.000],
    ["M9", 43.012, 200.000],
    ["M9", 43.012, 206.000],
    ["M9", 107.012, 194.000],
    ["M9", 107.012, 200.000],
    ["M9", 107.012, 206.000],
    ["M9", 99.012, 194.000],
    ["M9", 99.012, 200.000],
    ["M9", 99.012, 206.000],
    ["M9", 155.012, 194.000],
    ["M9", 155.012, 200.000],
    ["M9", 155.012, 206.000],
    ["M9", 147.012, 194.000],
    ["M9", 147.012, 200.000],
    ["M9", 147.012, 206.000],
    ["M9", 203.012, 194.000],
    ["M9", 203.012, 200.000],
    ["M9", 203.012, 206.000],
    ["M9", 195.012, 194.000],
    ["M9", 195.012, 200.000],
    ["M9", 195.012, 206.000],
    ["M9", 251.012, 194.000],
    ["M9", 251.012, 200.000],
    ["M9", 251.012, 206.000],
    ["M9", 243.012, 194.000],
    ["M9", 243.012, 200.000],
    ["M9", 243.012, 206.000],
    ["M9", 307.012, 194.000],
    ["M9", 307.012, 200.000],
    ["M9", 307.012, 206.000],
    ["M9", 299.012, 194.000],
    ["M9", 299.012, 200.000],
    ["M9", 299.012, 206.000],
]
