# Written by flow/lttpr/sources.tcl (make lttpr-sources) from the top's final
# database: a feed point every 25 um along each M9 strap of each rail.
[power]
sources.VDD = [
  ["M9", 102.568, 13.571],
  ["M9", 102.568, 38.571],
  ["M9", 102.568, 63.571],
  ["M9", 102.568, 88.571],
  ["M9", 102.568, 113.571],
  ["M9", 107.752, 13.571],
  ["M9", 107.752, 38.571],
  ["M9", 107.752, 63.571],
  ["M9", 107.752, 88.571],
  ["M9", 107.752, 113.571],
  ["M9", 112.936, 13.571],
  ["M9", 112.936, 38.571],
  ["M9", 112.936, 63.571],
  ["M9", 112.936, 88.571],
  ["M9", 112.936, 113.571],
  ["M9", 118.120, 13.571],
  ["M9", 118.120, 38.571],
  ["M9", 118.120, 63.571],
  ["M9", 118.120, 88.571],
  ["M9", 118.120, 113.571],
  ["M9", 123.304, 13.571],
  ["M9", 123.304, 38.571],
  ["M9", 123.304, 63.571],
  ["M9", 123.304, 88.571],
  ["M9", 123.304, 113.571],
  ["M9", 128.488, 13.571],
  ["M9", 128.488, 38.571],
  ["M9", 128.488, 63.571],
  ["M9", 128.488, 88.571],
  ["M9", 128.488, 113.571],
  ["M9", 133.672, 13.571],
  ["M9", 133.672, 38.571],
  ["M9", 133.672, 63.571],
  ["M9", 133.672, 88.571],
  ["M9", 133.672, 113.571],
  ["M9", 14.440, 13.571],
  ["M9", 14.440, 38.571],
  ["M9", 14.440, 63.571],
  ["M9", 14.440, 88.571],
  ["M9", 14.440, 113.571],
  ["M9", 138.856, 13.571],
  ["M9", 138.856, 38.571],
  ["M9", 138.856, 63.571],
  ["M9", 138.856, 88.571],
  ["M9", 138.856, 113.571],
  ["M9", 144.040, 13.571],
  ["M9", 144.040, 38.571],
  ["M9", 144.040, 63.571],
  ["M9", 144.040, 88.571],
  ["M9", 144.040, 113.571],
  ["M9", 149.224, 13.571],
  ["M9", 149.224, 38.571],
  ["M9", 149.224, 63.571],
  ["M9", 149.224, 88.571],
  ["M9", 149.224, 113.571],
  ["M9", 154.408, 13.571],
  ["M9", 154.408, 38.571],
  ["M9", 154.408, 63.571],
  ["M9", 154.408, 88.571],
  ["M9", 154.408, 113.571],
  ["M9", 159.592, 13.571],
  ["M9", 159.592, 38.571],
  ["M9", 159.592, 63.571],
  ["M9", 159.592, 88.571],
  ["M9", 159.592, 113.571],
  ["M9", 164.776, 13.571],
  ["M9", 164.776, 38.571],
  ["M9", 164.776, 63.571],
  ["M9", 164.776, 88.571],
  ["M9", 164.776, 113.571],
  ["M9", 169.960, 13.571],
  ["M9", 169.960, 38.571],
  ["M9", 169.960, 63.571],
  ["M9", 169.960, 88.571],
  ["M9", 169.960, 113.571],
  ["M9", 175.144, 13.571],
  ["M9", 175.144, 38.571],
  ["M9", 175.144, 63.571],
  ["M9", 175.144, 88.571],
  ["M9", 175.144, 113.571],
  ["M9", 180.328, 13.571],
  ["M9", 180.328, 38.571],
  ["M9", 180.328, 63.571],
  ["M9", 180.328, 88.571],
  ["M9", 180.328, 113.571],
  ["M9", 185.512, 13.571],
  ["M9", 185.512, 38.571],
  ["M9", 185.512, 63.571],
  ["M9", 185.512, 88.571],
  ["M9", 185.512, 113.571],
  ["M9", 19.624, 13.571],
  ["M9", 19.624, 38.571],
  ["M9", 19.624, 63.571],
  ["M9", 19.624, 88.571],
  ["M9", 19.624, 113.571],
  ["M9", 190.696, 53.100],
  ["M9", 190.696, 78.100],
  ["M9", 190.696, 103.100],
  ["M9", 195.880, 53.100],
  ["M9", 195.880, 78.100],
  ["M9", 195.880, 103.100],
  ["M9", 201.064, 53.100],
  ["M9", 201.064, 78.100],
  ["M9", 201.064, 103.100],
  ["M9", 206.248, 53.100],
  ["M9", 206.248, 78.100],
  ["M9", 206.248, 103.100],
  ["M9", 211.432, 53.100],
  ["M9", 211.432, 78.100],
  ["M9", 211.432, 103.100],
  ["M9", 216.616, 53.100],
  ["M9", 216.616, 78.100],
  ["M9", 216.616, 103.100],
  ["M9", 221.800, 53.100],
  ["M9", 221.800, 78.100],
  ["M9", 221.800, 103.100],
  ["M9", 226.984, 53.100],
  ["M9", 226.984, 78.100],
  ["M9", 226.984, 103.100],
  ["M9", 232.168, 53.100],
  ["M9", 232.168, 78.100],
  ["M9", 232.168, 103.100],
  ["M9", 24.808, 13.571],
  ["M9", 24.808, 38.571],
  ["M9", 24.808, 63.571],
  ["M9", 24.808, 88.571],
  ["M9", 24.808, 113.571],
  ["M9", 29.992, 13.571],
  ["M9", 29.992, 38.571],
  ["M9", 29.992, 63.571],
  ["M9", 29.992, 88.571],
  ["M9", 29.992, 113.571],
  ["M9", 4.072, 13.571],
  ["M9", 4.072, 38.571],
  ["M9", 4.072, 63.571],
  ["M9", 4.072, 88.571],
  ["M9", 4.072, 113.571],
  ["M9", 35.176, 13.571],
  ["M9", 35.176, 38.571],
  ["M9", 35.176, 63.571],
  ["M9", 35.176, 88.571],
  ["M9", 35.176, 113.571],
  ["M9", 40.360, 13.571],
  ["M9", 40.360, 38.571],
  ["M9", 40.360, 63.571],
  ["M9", 40.360, 88.571],
  ["M9", 40.360, 113.571],
  ["M9", 45.544, 13.571],
  ["M9", 45.544, 38.571],
  ["M9", 45.544, 63.571],
  ["M9", 45.544, 88.571],
  ["M9", 45.544, 113.571],
  ["M9", 50.728, 13.571],
  ["M9", 50.728, 38.571],
  ["M9", 50.728, 63.571],
  ["M9", 50.728, 88.571],
  ["M9", 50.728, 113.571],
  ["M9", 55.912, 13.571],
  ["M9", 55.912, 38.571],
  ["M9", 55.912, 63.571],
  ["M9", 55.912, 88.571],
  ["M9", 55.912, 113.571],
  ["M9", 61.096, 13.571],
  ["M9", 61.096, 38.571],
  ["M9", 61.096, 63.571],
  ["M9", 61.096, 88.571],
  ["M9", 61.096, 113.571],
  ["M9", 66.280, 13.571],
  ["M9", 66.280, 38.571],
  ["M9", 66.280, 63.571],
  ["M9", 66.280, 88.571],
  ["M9", 66.280, 113.571],
  ["M9", 71.464, 13.571],
  ["M9", 71.464, 38.571],
  ["M9", 71.464, 63.571],
  ["M9", 71.464, 88.571],
  ["M9", 71.464, 113.571],
  ["M9", 76.648, 13.571],
  ["M9", 76.648, 38.571],
  ["M9", 76.648, 63.571],
  ["M9", 76.648, 88.571],
  ["M9", 76.648, 113.571],
  ["M9", 81.832, 13.571],
  ["M9", 81.832, 38.571],
  ["M9", 81.832, 63.571],
  ["M9", 81.832, 88.571],
  ["M9", 81.832, 113.571],
  ["M9", 9.256, 13.571],
  ["M9", 9.256, 38.571],
  ["M9", 9.256, 63.571],
  ["M9", 9.256, 88.571],
  ["M9", 9.256, 113.571],
  ["M9", 87.016, 13.571],
  ["M9", 87.016, 38.571],
  ["M9", 87.016, 63.571],
  ["M9", 87.016, 88.571],
  ["M9", 87.016, 113.571],
  ["M9", 92.200, 13.571],
  ["M9", 92.200, 38.571],
  ["M9", 92.200, 63.571],
  ["M9", 92.200, 88.571],
  ["M9", 92.200, 113.571],
  ["M9", 97.384, 13.571],
  ["M9", 97.384, 38.571],
  ["M9", 97.384, 63.571],
  ["M9", 97.384, 88.571],
  ["M9", 97.384, 113.571],
]
sources.VSS = [
  ["M9", 105.160, 13.571],
  ["M9", 105.160, 38.571],
  ["M9", 105.160, 63.571],
  ["M9", 105.160, 88.571],
  ["M9", 105.160, 113.571],
  ["M9", 110.344, 13.571],
  ["M9", 110.344, 38.571],
  ["M9", 110.344, 63.571],
  ["M9", 110.344, 88.571],
  ["M9", 110.344, 113.571],
  ["M9", 11.848, 13.571],
  ["M9", 11.848, 38.571],
  ["M9", 11.848, 63.571],
  ["M9", 11.848, 88.571],
  ["M9", 11.848, 113.571],
  ["M9", 115.528, 13.571],
  ["M9", 115.528, 38.571],
  ["M9", 115.528, 63.571],
  ["M9", 115.528, 88.571],
  ["M9", 115.528, 113.571],
  ["M9", 120.712, 13.571],
  ["M9", 120.712, 38.571],
  ["M9", 120.712, 63.571],
  ["M9", 120.712, 88.571],
  ["M9", 120.712, 113.571],
  ["M9", 125.896, 13.571],
  ["M9", 125.896, 38.571],
  ["M9", 125.896, 63.571],
  ["M9", 125.896, 88.571],
  ["M9", 125.896, 113.571],
  ["M9", 131.080, 13.571],
  ["M9", 131.080, 38.571],
  ["M9", 131.080, 63.571],
  ["M9", 131.080, 88.571],
  ["M9", 131.080, 113.571],
  ["M9", 136.264, 13.571],
  ["M9", 136.264, 38.571],
  ["M9", 136.264, 63.571],
  ["M9", 136.264, 88.571],
  ["M9", 136.264, 113.571],
  ["M9", 141.448, 13.571],
  ["M9", 141.448, 38.571],
  ["M9", 141.448, 63.571],
  ["M9", 141.448, 88.571],
  ["M9", 141.448, 113.571],
  ["M9", 146.632, 13.571],
  ["M9", 146.632, 38.571],
  ["M9", 146.632, 63.571],
  ["M9", 146.632, 88.571],
  ["M9", 146.632, 113.571],
  ["M9", 151.816, 13.571],
  ["M9", 151.816, 38.571],
  ["M9", 151.816, 63.571],
  ["M9", 151.816, 88.571],
  ["M9", 151.816, 113.571],
  ["M9", 157.000, 13.571],
  ["M9", 157.000, 38.571],
  ["M9", 157.000, 63.571],
  ["M9", 157.000, 88.571],
  ["M9", 157.000, 113.571],
  ["M9", 162.184, 13.571],
  ["M9", 162.184, 38.571],
  ["M9", 162.184, 63.571],
  ["M9", 162.184, 88.571],
  ["M9", 162.184, 113.571],
  ["M9", 17.032, 13.571],
  ["M9", 17.032, 38.571],
  ["M9", 17.032, 63.571],
  ["M9", 17.032, 88.571],
  ["M9", 17.032, 113.571],
  ["M9", 167.368, 13.571],
  ["M9", 167.368, 38.571],
  ["M9", 167.368, 63.571],
  ["M9", 167.368, 88.571],
  ["M9", 167.368, 113.571],
  ["M9", 172.552, 13.571],
  ["M9", 172.552, 38.571],
  ["M9", 172.552, 63.571],
  ["M9", 172.552, 88.571],
  ["M9", 172.552, 113.571],
  ["M9", 177.736, 13.571],
  ["M9", 177.736, 38.571],
  ["M9", 177.736, 63.571],
  ["M9", 177.736, 88.571],
  ["M9", 177.736, 113.571],
  ["M9", 182.920, 13.571],
  ["M9", 182.920, 38.571],
  ["M9", 182.920, 63.571],
  ["M9", 182.920, 88.571],
  ["M9", 182.920, 113.571],
  ["M9", 188.104, 13.571],
  ["M9", 188.104, 38.571],
  ["M9", 188.104, 63.571],
  ["M9", 188.104, 88.571],
  ["M9", 188.104, 113.571],
  ["M9", 193.288, 53.100],
  ["M9", 193.288, 78.100],
  ["M9", 193.288, 103.100],
  ["M9", 198.472, 53.100],
  ["M9", 198.472, 78.100],
  ["M9", 198.472, 103.100],
  ["M9", 203.656, 53.100],
  ["M9", 203.656, 78.100],
  ["M9", 203.656, 103.100],
  ["M9", 208.840, 53.100],
  ["M9", 208.840, 78.100],
  ["M9", 208.840, 103.100],
  ["M9", 214.024, 53.100],
  ["M9", 214.024, 78.100],
  ["M9", 214.024, 103.100],
  ["M9", 22.216, 13.571],
  ["M9", 22.216, 38.571],
  ["M9", 22.216, 63.571],
  ["M9", 22.216, 88.571],
  ["M9", 22.216, 113.571],
  ["M9", 219.208, 53.100],
  ["M9", 219.208, 78.100],
  ["M9", 219.208, 103.100],
  ["M9", 224.392, 53.100],
  ["M9", 224.392, 78.100],
  ["M9", 224.392, 103.100],
  ["M9", 229.576, 53.100],
  ["M9", 229.576, 78.100],
  ["M9", 229.576, 103.100],
  ["M9", 234.760, 53.100],
  ["M9", 234.760, 78.100],
  ["M9", 234.760, 103.100],
  ["M9", 27.400, 13.571],
  ["M9", 27.400, 38.571],
  ["M9", 27.400, 63.571],
  ["M9", 27.400, 88.571],
  ["M9", 27.400, 113.571],
  ["M9", 32.584, 13.571],
  ["M9", 32.584, 38.571],
  ["M9", 32.584, 63.571],
  ["M9", 32.584, 88.571],
  ["M9", 32.584, 113.571],
  ["M9", 37.768, 13.571],
  ["M9", 37.768, 38.571],
  ["M9", 37.768, 63.571],
  ["M9", 37.768, 88.571],
  ["M9", 37.768, 113.571],
  ["M9", 42.952, 13.571],
  ["M9", 42.952, 38.571],
  ["M9", 42.952, 63.571],
  ["M9", 42.952, 88.571],
  ["M9", 42.952, 113.571],
  ["M9", 48.136, 13.571],
  ["M9", 48.136, 38.571],
  ["M9", 48.136, 63.571],
  ["M9", 48.136, 88.571],
  ["M9", 48.136, 113.571],
  ["M9", 53.320, 13.571],
  ["M9", 53.320, 38.571],
  ["M9", 53.320, 63.571],
  ["M9", 53.320, 88.571],
  ["M9", 53.320, 113.571],
  ["M9", 58.504, 13.571],
  ["M9", 58.504, 38.571],
  ["M9", 58.504, 63.571],
  ["M9", 58.504, 88.571],
  ["M9", 58.504, 113.571],
  ["M9", 6.664, 13.571],
  ["M9", 6.664, 38.571],
  ["M9", 6.664, 63.571],
  ["M9", 6.664, 88.571],
  ["M9", 6.664, 113.571],
  ["M9", 63.688, 13.571],
  ["M9", 63.688, 38.571],
  ["M9", 63.688, 63.571],
  ["M9", 63.688, 88.571],
  ["M9", 63.688, 113.571],
  ["M9", 68.872, 13.571],
  ["M9", 68.872, 38.571],
  ["M9", 68.872, 63.571],
  ["M9", 68.872, 88.571],
  ["M9", 68.872, 113.571],
  ["M9", 1.480, 13.571],
  ["M9", 1.480, 38.571],
  ["M9", 1.480, 63.571],
  ["M9", 1.480, 88.571],
  ["M9", 1.480, 113.571],
  ["M9", 74.056, 13.571],
  ["M9", 74.056, 38.571],
  ["M9", 74.056, 63.571],
  ["M9", 74.056, 88.571],
  ["M9", 74.056, 113.571],
  ["M9", 79.240, 13.571],
  ["M9", 79.240, 38.571],
  ["M9", 79.240, 63.571],
  ["M9", 79.240, 88.571],
  ["M9", 79.240, 113.571],
  ["M9", 84.424, 13.571],
  ["M9", 84.424, 38.571],
  ["M9", 84.424, 63.571],
  ["M9", 84.424, 88.571],
  ["M9", 84.424, 113.571],
  ["M9", 89.608, 13.571],
  ["M9", 89.608, 38.571],
  ["M9", 89.608, 63.571],
  ["M9", 89.608, 88.571],
  ["M9", 89.608, 113.571],
  ["M9", 94.792, 13.571],
  ["M9", 94.792, 38.571],
  ["M9", 94.792, 63.571],
  ["M9", 94.792, 88.571],
  ["M9", 94.792, 113.571],
  ["M9", 99.976, 13.571],
  ["M9", 99.976, 38.571],
  ["M9", 99.976, 63.571],
  ["M9", 99.976, 88.571],
  ["M9", 99.976, 113.571],
]
