# dsv_top bump feed points, written by flow/dsv_top/pdn.tcl

[power]
sources.VDD = [
  ["M9", 31.000, 39.260],
  ["M9", 31.000, 43.260],
  ["M9", 31.000, 47.260],
  ["M9", 31.000, 51.260],
  ["M9", 39.000, 39.260],
  ["M9", 39.000, 43.260],
  ["M9", 39.000, 47.260],
  ["M9", 39.000, 51.260],
  ["M9", 31.000, 89.260],
  ["M9", 31.000, 93.260],
  ["M9", 31.000, 97.260],
  ["M9", 31.000, 101.260],
  ["M9", 39.000, 89.260],
  ["M9", 39.000, 93.260],
  ["M9", 39.000, 97.260],
  ["M9", 39.000, 101.260],
  ["M9", 31.000, 139.260],
  ["M9", 31.000, 143.260],
  ["M9", 31.000, 147.260],
  ["M9", 31.000, 151.260],
  ["M9", 39.000, 139.260],
  ["M9", 39.000, 143.260],
  ["M9", 39.000, 147.260],
  ["M9", 39.000, 151.260],
  ["M9", 31.000, 189.260],
  ["M9", 31.000, 193.260],
  ["M9", 31.000, 197.260],
  ["M9", 31.000, 201.260],
  ["M9", 39.000, 189.260],
  ["M9", 39.000, 193.260],
  ["M9", 39.000, 197.260],
  ["M9", 39.000, 201.260],
  ["M9", 31.000, 239.260],
  ["M9", 31.000, 243.260],
  ["M9", 31.000, 247.260],
  ["M9", 31.000, 251.260],
  ["M9", 39.000, 239.260],
  ["M9", 39.000, 243.260],
  ["M9", 39.000, 247.260],
  ["M9", 39.000, 251.260],
  ["M9", 87.000, 39.260],
  ["M9", 87.000, 43.260],
  ["M9", 87.000, 47.260],
  ["M9", 87.000, 51.260],
  ["M9", 95.000, 39.260],
  ["M9", 95.000, 43.260],
  ["M9", 95.000, 47.260],
  ["M9", 95.000, 51.260],
  ["M9", 87.000, 89.260],
  ["M9", 87.000, 93.260],
  ["M9", 87.000, 97.260],
  ["M9", 87.000, 101.260],
  ["M9", 95.000, 89.260],
  ["M9", 95.000, 93.260],
  ["M9", 95.000, 97.260],
  ["M9", 95.000, 101.260],
  ["M9", 87.000, 139.260],
  ["M9", 87.000, 143.260],
  ["M9", 87.000, 147.260],
  ["M9", 87.000, 151.260],
  ["M9", 95.000, 139.260],
  ["M9", 95.000, 143.260],
  ["M9", 95.000, 147.260],
  ["M9", 95.000, 151.260],
  ["M9", 87.000, 189.260],
  ["M9", 87.000, 193.260],
  ["M9", 87.000, 197.260],
  ["M9", 87.000, 201.260],
  ["M9", 95.000, 189.260],
  ["M9", 95.000, 193.260],
  ["M9", 95.000, 197.260],
  ["M9", 95.000, 201.260],
  ["M9", 87.000, 239.260],
  ["M9", 87.000, 243.260],
  ["M9", 87.000, 247.260],
  ["M9", 87.000, 251.260],
  ["M9", 95.000, 239.260],
  ["M9", 95.000, 243.260],
  ["M9", 95.000, 247.260],
  ["M9", 95.000, 251.260],
  ["M9", 135.000, 39.260],
  ["M9", 135.000, 43.260],
  ["M9", 135.000, 47.260],
  ["M9", 135.000, 51.260],
  ["M9", 143.000, 39.260],
  ["M9", 143.000, 43.260],
  ["M9", 143.000, 47.260],
  ["M9", 143.000, 51.260],
  ["M9", 135.000, 89.260],
  ["M9", 135.000, 93.260],
  ["M9", 135.000, 97.260],
  ["M9", 135.000, 101.260],
  ["M9", 143.000, 89.260],
  ["M9", 143.000, 93.260],
  ["M9", 143.000, 97.260],
  ["M9", 143.000, 101.260],
  ["M9", 135.000, 139.260],
  ["M9", 135.000, 143.260],
  ["M9", 135.000, 147.260],
  ["M9", 135.000, 151.260],
  ["M9", 143.000, 139.260],
  ["M9", 143.000, 143.260],
  ["M9", 143.000, 147.260],
  ["M9", 143.000, 151.260],
  ["M9", 135.000, 189.260],
  ["M9", 135.000, 193.260],
  ["M9", 135.000, 197.260],
  ["M9", 135.000, 201.260],
  ["M9", 143.000, 189.260],
  ["M9", 143.000, 193.260],
  ["M9", 143.000, 197.260],
  ["M9", 143.000, 201.260],
  ["M9", 135.000, 239.260],
  ["M9", 135.000, 243.260],
  ["M9", 135.000, 247.260],
  ["M9", 135.000, 251.260],
  ["M9", 143.000, 239.260],
  ["M9", 143.000, 243.260],
  ["M9", 143.000, 247.260],
  ["M9", 143.000, 251.260],
  ["M9", 183.000, 39.260],
  ["M9", 183.000, 43.260],
  ["M9", 183.000, 47.260],
  ["M9", 183.000, 51.260],
  ["M9", 191.000, 39.260],
  ["M9", 191.000, 43.260],
  ["M9", 191.000, 47.260],
  ["M9", 191.000, 51.260],
  ["M9", 183.000, 89.260],
  ["M9", 183.000, 93.260],
  ["M9", 183.000, 97.260],
  ["M9", 183.000, 101.260],
  ["M9", 191.000, 89.260],
  ["M9", 191.000, 93.260],
  ["M9", 191.000, 97.260],
  ["M9", 191.000, 101.260],
  ["M9", 183.000, 139.260],
  ["M9", 183.000, 143.260],
  ["M9", 183.000, 147.260],
  ["M9", 183.000, 151.260],
  ["M9", 191.000, 139.260],
  ["M9", 191.000, 143.260],
  ["M9", 191.000, 147.260],
  ["M9", 191.000, 151.260],
  ["M9", 183.000, 189.260],
  ["M9", 183.000, 193.260],
  ["M9", 183.000, 197.260],
  ["M9", 183.000, 201.260],
  ["M9", 191.000, 189.260],
  ["M9", 191.000, 193.260],
  ["M9", 191.000, 197.260],
  ["M9", 191.000, 201.260],
  ["M9", 183.000, 239.260],
  ["M9", 183.000, 243.260],
  ["M9", 183.000, 247.260],
  ["M9", 183.000, 251.260],
  ["M9", 191.000, 239.260],
  ["M9", 191.000, 243.260],
  ["M9", 191.000, 247.260],
  ["M9", 191.000, 251.260],
  ["M9", 231.000, 39.260],
  ["M9", 231.000, 43.260],
  ["M9", 231.000, 47.260],
  ["M9", 231.000, 51.260],
  ["M9", 239.000, 39.260],
  ["M9", 239.000, 43.260],
  ["M9", 239.000, 47.260],
  ["M9", 239.000, 51.260],
  ["M9", 231.000, 89.260],
  ["M9", 231.000, 93.260],
  ["M9", 231.000, 97.260],
  ["M9", 231.000, 101.260],
  ["M9", 239.000, 89.260],
  ["M9", 239.000, 93.260],
  ["M9", 239.000, 97.260],
  ["M9", 239.000, 101.260],
  ["M9", 231.000, 139.260],
  ["M9", 231.000, 143.260],
  ["M9", 231.000, 147.260],
  ["M9", 231.000, 151.260],
  ["M9", 239.000, 139.260],
  ["M9", 239.000, 143.260],
  ["M9", 239.000, 147.260],
  ["M9", 239.000, 151.260],
  ["M9", 231.000, 189.260],
  ["M9", 231.000, 193.260],
  ["M9", 231.000, 197.260],
  ["M9", 231.000, 201.260],
  ["M9", 239.000, 189.260],
  ["M9", 239.000, 193.260],
  ["M9", 239.000, 197.260],
  ["M9", 239.000, 201.260],
  ["M9", 231.000, 239.260],
  ["M9", 231.000, 243.260],
  ["M9", 231.000, 247.260],
  ["M9", 231.000, 251.260],
  ["M9", 239.000, 239.260],
  ["M9", 239.000, 243.260],
  ["M9", 239.000, 247.260],
  ["M9", 239.000, 251.260],
  ["M9", 287.000, 39.260],
  ["M9", 287.000, 43.260],
  ["M9", 287.000, 47.260],
  ["M9", 287.000, 51.260],
  ["M9", 295.000, 39.260],
  ["M9", 295.000, 43.260],
  ["M9", 295.000, 47.260],
  ["M9", 295.000, 51.260],
  ["M9", 287.000, 89.260],
  ["M9", 287.000, 93.260],
  ["M9", 287.000, 97.260],
  ["M9", 287.000, 101.260],
  ["M9", 295.000, 89.260],
  ["M9", 295.000, 93.260],
  ["M9", 295.000, 97.260],
  ["M9", 295.000, 101.260],
  ["M9", 287.000, 139.260],
  ["M9", 287.000, 143.260],
  ["M9", 287.000, 147.260],
  ["M9", 287.000, 151.260],
  ["M9", 295.000, 139.260],
  ["M9", 295.000, 143.260],
  ["M9", 295.000, 147.260],
  ["M9", 295.000, 151.260],
  ["M9", 287.000, 189.260],
  ["M9", 287.000, 193.260],
  ["M9", 287.000, 197.260],
  ["M9", 287.000, 201.260],
  ["M9", 295.000, 189.260],
  ["M9", 295.000, 193.260],
  ["M9", 295.000, 197.260],
  ["M9", 295.000, 201.260],
  ["M9", 287.000, 239.260],
  ["M9", 287.000, 243.260],
  ["M9", 287.000, 247.260],
  ["M9", 287.000, 251.260],
  ["M9", 295.000, 239.260],
  ["M9", 295.000, 243.260],
  ["M9", 295.000, 247.260],
  ["M9", 295.000, 251.260],
  ["M9", 335.000, 39.260],
  ["M9", 335.000, 43.260],
  ["M9", 335.000, 47.260],
  ["M9", 335.000, 51.260],
  ["M9", 343.000, 39.260],
  ["M9", 343.000, 43.260],
  ["M9", 343.000, 47.260],
  ["M9", 343.000, 51.260],
  ["M9", 335.000, 89.260],
  ["M9", 335.000, 93.260],
  ["M9", 335.000, 97.260],
  ["M9", 335.000, 101.260],
  ["M9", 343.000, 89.260],
  ["M9", 343.000, 93.260],
  ["M9", 343.000, 97.260],
  ["M9", 343.000, 101.260],
  ["M9", 335.000, 139.260],
  ["M9", 335.000, 143.260],
  ["M9", 335.000, 147.260],
  ["M9", 335.000, 151.260],
  ["M9", 343.000, 139.260],
  ["M9", 343.000, 143.260],
  ["M9", 343.000, 147.260],
  ["M9", 343.000, 151.260],
  ["M9", 335.000, 189.260],
  ["M9", 335.000, 193.260],
  ["M9", 335.000, 197.260],
  ["M9", 335.000, 201.260],
  ["M9", 343.000, 189.260],
  ["M9", 343.000, 193.260],
  ["M9", 343.000, 197.260],
  ["M9", 343.000, 201.260],
  ["M9", 335.000, 239.260],
  ["M9", 335.000, 243.260],
  ["M9", 335.000, 247.260],
  ["M9", 335.000, 251.260],
  ["M9", 343.000, 239.260],
  ["M9", 343.000, 243.260],
  ["M9", 343.000, 247.260],
  ["M9", 343.000, 251.260]
]
sources.VSS = [
  ["M9", 11.000, 14.260],
  ["M9", 11.000, 18.260],
  ["M9", 11.000, 22.260],
  ["M9", 11.000, 26.260],
  ["M9", 19.000, 14.260],
  ["M9", 19.000, 18.260],
  ["M9", 19.000, 22.260],
  ["M9", 19.000, 26.260],
  ["M9", 11.000, 64.260],
  ["M9", 11.000, 68.260],
  ["M9", 11.000, 72.260],
  ["M9", 11.000, 76.260],
  ["M9", 19.000, 64.260],
  ["M9", 19.000, 68.260],
  ["M9", 19.000, 72.260],
  ["M9", 19.000, 76.260],
  ["M9", 11.000, 114.260],
  ["M9", 11.000, 118.260],
  ["M9", 11.000, 122.260],
  ["M9", 11.000, 126.260],
  ["M9", 19.000, 114.260],
  ["M9", 19.000, 118.260],
  ["M9", 19.000, 122.260],
  ["M9", 19.000, 126.260],
  ["M9", 11.000, 164.260],
  ["M9", 11.000, 168.260],
  ["M9", 11.000, 172.260],
  ["M9", 11.000, 176.260],
  ["M9", 19.000, 164.260],
  ["M9", 19.000, 168.260],
  ["M9", 19.000, 172.260],
  ["M9", 19.000, 176.260],
  ["M9", 11.000, 214.260],
  ["M9", 11.000, 218.260],
  ["M9", 11.000, 222.260],
  ["M9", 11.000, 226.260],
  ["M9", 19.000, 214.260],
  ["M9", 19.000, 218.260],
  ["M9", 19.000, 222.260],
  ["M9", 19.000, 226.260],
  ["M9", 11.000, 264.260],
  ["M9", 11.000, 268.260],
  ["M9", 11.000, 272.260],
  ["M9", 11.000, 276.260],
  ["M9", 19.000, 264.260],
  ["M9", 19.000, 268.260],
  ["M9", 19.000, 272.260],
  ["M9", 19.000, 276.260],
  ["M9", 59.000, 14.260],
  ["M9", 59.000, 18.260],
  ["M9", 59.000, 22.260],
  ["M9", 59.000, 26.260],
  ["M9", 67.000, 14.260],
  ["M9", 67.000, 18.260],
  ["M9", 67.000, 22.260],
  ["M9", 67.000, 26.260],
  ["M9", 59.000, 64.260],
  ["M9", 59.000, 68.260],
  ["M9", 59.000, 72.260],
  ["M9", 59.000, 76.260],
  ["M9", 67.000, 64.260],
  ["M9", 67.000, 68.260],
  ["M9", 67.000, 72.260],
  ["M9", 67.000, 76.260],
  ["M9", 59.000, 114.260],
  ["M9", 59.000, 118.260],
  ["M9", 59.000, 122.260],
  ["M9", 59.000, 126.260],
  ["M9", 67.000, 114.260],
  ["M9", 67.000, 118.260],
  ["M9", 67.000, 122.260],
  ["M9", 67.000, 126.260],
  ["M9", 59.000, 164.260],
  ["M9", 59.000, 168.260],
  ["M9", 59.000, 172.260],
  ["M9", 59.000, 176.260],
  ["M9", 67.000, 164.260],
  ["M9", 67.000, 168.260],
  ["M9", 67.000, 172.260],
  ["M9", 67.000, 176.260],
  ["M9", 59.000, 214.260],
  ["M9", 59.000, 218.260],
  ["M9", 59.000, 222.260],
  ["M9", 59.000, 226.260],
  ["M9", 67.000, 214.260],
  ["M9", 67.000, 218.260],
  ["M9", 67.000, 222.260],
  ["M9", 67.000, 226.260],
  ["M9", 59.000, 264.260],
  ["M9", 59.000, 268.260],
  ["M9", 59.000, 272.260],
  ["M9", 59.000, 276.260],
  ["M9", 67.000, 264.260],
  ["M9", 67.000, 268.260],
  ["M9", 67.000, 272.260],
  ["M9", 67.000, 276.260],
  ["M9", 107.000, 14.260],
  ["M9", 107.000, 18.260],
  ["M9", 107.000, 22.260],
  ["M9", 107.000, 26.260],
  ["M9", 115.000, 14.260],
  ["M9", 115.000, 18.260],
  ["M9", 115.000, 22.260],
  ["M9", 115.000, 26.260],
  ["M9", 107.000, 64.260],
  ["M9", 107.000, 68.260],
  ["M9", 107.000, 72.260],
  ["M9", 107.000, 76.260],
  ["M9", 115.000, 64.260],
  ["M9", 115.000, 68.260],
  ["M9", 115.000, 72.260],
  ["M9", 115.000, 76.260],
  ["M9", 107.000, 114.260],
  ["M9", 107.000, 118.260],
  ["M9", 107.000, 122.260],
  ["M9", 107.000, 126.260],
  ["M9", 115.000, 114.260],
  ["M9", 115.000, 118.260],
  ["M9", 115.000, 122.260],
  ["M9", 115.000, 126.260],
  ["M9", 107.000, 164.260],
  ["M9", 107.000, 168.260],
  ["M9", 107.000, 172.260],
  ["M9", 107.000, 176.260],
  ["M9", 115.000, 164.260],
  ["M9", 115.000, 168.260],
  ["M9", 115.000, 172.260],
  ["M9", 115.000, 176.260],
  ["M9", 107.000, 214.260],
  ["M9", 107.000, 218.260],
  ["M9", 107.000, 222.260],
  ["M9", 107.000, 226.260],
  ["M9", 115.000, 214.260],
  ["M9", 115.000, 218.260],
  ["M9", 115.000, 222.260],
  ["M9", 115.000, 226.260],
  ["M9", 107.000, 264.260],
  ["M9", 107.000, 268.260],
  ["M9", 107.000, 272.260],
  ["M9", 107.000, 276.260],
  ["M9", 115.000, 264.260],
  ["M9", 115.000, 268.260],
  ["M9", 115.000, 272.260],
  ["M9", 115.000, 276.260],
  ["M9", 155.000, 14.260],
  ["M9", 155.000, 18.260],
  ["M9", 155.000, 22.260],
  ["M9", 155.000, 26.260],
  ["M9", 163.000, 14.260],
  ["M9", 163.000, 18.260],
  ["M9", 163.000, 22.260],
  ["M9", 163.000, 26.260],
  ["M9", 155.000, 64.260],
  ["M9", 155.000, 68.260],
  ["M9", 155.000, 72.260],
  ["M9", 155.000, 76.260],
  ["M9", 163.000, 64.260],
  ["M9", 163.000, 68.260],
  ["M9", 163.000, 72.260],
  ["M9", 163.000, 76.260],
  ["M9", 155.000, 114.260],
  ["M9", 155.000, 118.260],
  ["M9", 155.000, 122.260],
  ["M9", 155.000, 126.260],
  ["M9", 163.000, 114.260],
  ["M9", 163.000, 118.260],
  ["M9", 163.000, 122.260],
  ["M9", 163.000, 126.260],
  ["M9", 155.000, 164.260],
  ["M9", 155.000, 168.260],
  ["M9", 155.000, 172.260],
  ["M9", 155.000, 176.260],
  ["M9", 163.000, 164.260],
  ["M9", 163.000, 168.260],
  ["M9", 163.000, 172.260],
  ["M9", 163.000, 176.260],
  ["M9", 155.000, 214.260],
  ["M9", 155.000, 218.260],
  ["M9", 155.000, 222.260],
  ["M9", 155.000, 226.260],
  ["M9", 163.000, 214.260],
  ["M9", 163.000, 218.260],
  ["M9", 163.000, 222.260],
  ["M9", 163.000, 226.260],
  ["M9", 155.000, 264.260],
  ["M9", 155.000, 268.260],
  ["M9", 155.000, 272.260],
  ["M9", 155.000, 276.260],
  ["M9", 163.000, 264.260],
  ["M9", 163.000, 268.260],
  ["M9", 163.000, 272.260],
  ["M9", 163.000, 276.260],
  ["M9", 211.000, 14.260],
  ["M9", 211.000, 18.260],
  ["M9", 211.000, 22.260],
  ["M9", 211.000, 26.260],
  ["M9", 219.000, 14.260],
  ["M9", 219.000, 18.260],
  ["M9", 219.000, 22.260],
  ["M9", 219.000, 26.260],
  ["M9", 211.000, 64.260],
  ["M9", 211.000, 68.260],
  ["M9", 211.000, 72.260],
  ["M9", 211.000, 76.260],
  ["M9", 219.000, 64.260],
  ["M9", 219.000, 68.260],
  ["M9", 219.000, 72.260],
  ["M9", 219.000, 76.260],
  ["M9", 211.000, 114.260],
  ["M9", 211.000, 118.260],
  ["M9", 211.000, 122.260],
  ["M9", 211.000, 126.260],
  ["M9", 219.000, 114.260],
  ["M9", 219.000, 118.260],
  ["M9", 219.000, 122.260],
  ["M9", 219.000, 126.260],
  ["M9", 211.000, 164.260],
  ["M9", 211.000, 168.260],
  ["M9", 211.000, 172.260],
  ["M9", 211.000, 176.260],
  ["M9", 219.000, 164.260],
  ["M9", 219.000, 168.260],
  ["M9", 219.000, 172.260],
  ["M9", 219.000, 176.260],
  ["M9", 211.000, 214.260],
  ["M9", 211.000, 218.260],
  ["M9", 211.000, 222.260],
  ["M9", 211.000, 226.260],
  ["M9", 219.000, 214.260],
  ["M9", 219.000, 218.260],
  ["M9", 219.000, 222.260],
  ["M9", 219.000, 226.260],
  ["M9", 211.000, 264.260],
  ["M9", 211.000, 268.260],
  ["M9", 211.000, 272.260],
  ["M9", 211.000, 276.260],
  ["M9", 219.000, 264.260],
  ["M9", 219.000, 268.260],
  ["M9", 219.000, 272.260],
  ["M9", 219.000, 276.260],
  ["M9", 259.000, 14.260],
  ["M9", 259.000, 18.260],
  ["M9", 259.000, 22.260],
  ["M9", 259.000, 26.260],
  ["M9", 267.000, 14.260],
  ["M9", 267.000, 18.260],
  ["M9", 267.000, 22.260],
  ["M9", 267.000, 26.260],
  ["M9", 259.000, 64.260],
  ["M9", 259.000, 68.260],
  ["M9", 259.000, 72.260],
  ["M9", 259.000, 76.260],
  ["M9", 267.000, 64.260],
  ["M9", 267.000, 68.260],
  ["M9", 267.000, 72.260],
  ["M9", 267.000, 76.260],
  ["M9", 259.000, 114.260],
  ["M9", 259.000, 118.260],
  ["M9", 259.000, 122.260],
  ["M9", 259.000, 126.260],
  ["M9", 267.000, 114.260],
  ["M9", 267.000, 118.260],
  ["M9", 267.000, 122.260],
  ["M9", 267.000, 126.260],
  ["M9", 259.000, 164.260],
  ["M9", 259.000, 168.260],
  ["M9", 259.000, 172.260],
  ["M9", 259.000, 176.260],
  ["M9", 267.000, 164.260],
  ["M9", 267.000, 168.260],
  ["M9", 267.000, 172.260],
  ["M9", 267.000, 176.260],
  ["M9", 259.000, 214.260],
  ["M9", 259.000, 218.260],
  ["M9", 259.000, 222.260],
  ["M9", 259.000, 226.260],
  ["M9", 267.000, 214.260],
  ["M9", 267.000, 218.260],
  ["M9", 267.000, 222.260],
  ["M9", 267.000, 226.260],
  ["M9", 259.000, 264.260],
  ["M9", 259.000, 268.260],
  ["M9", 259.000, 272.260],
  ["M9", 259.000, 276.260],
  ["M9", 267.000, 264.260],
  ["M9", 267.000, 268.260],
  ["M9", 267.000, 272.260],
  ["M9", 267.000, 276.260],
  ["M9", 307.000, 14.260],
  ["M9", 307.000, 18.260],
  ["M9", 307.000, 22.260],
  ["M9", 307.000, 26.260],
  ["M9", 315.000, 14.260],
  ["M9", 315.000, 18.260],
  ["M9", 315.000, 22.260],
  ["M9", 315.000, 26.260],
  ["M9", 307.000, 64.260],
  ["M9", 307.000, 68.260],
  ["M9", 307.000, 72.260],
  ["M9", 307.000, 76.260],
  ["M9", 315.000, 64.260],
  ["M9", 315.000, 68.260],
  ["M9", 315.000, 72.260],
  ["M9", 315.000, 76.260],
  ["M9", 307.000, 114.260],
  ["M9", 307.000, 118.260],
  ["M9", 307.000, 122.260],
  ["M9", 307.000, 126.260],
  ["M9", 315.000, 114.260],
  ["M9", 315.000, 118.260],
  ["M9", 315.000, 122.260],
  ["M9", 315.000, 126.260],
  ["M9", 307.000, 164.260],
  ["M9", 307.000, 168.260],
  ["M9", 307.000, 172.260],
  ["M9", 307.000, 176.260],
  ["M9", 315.000, 164.260],
  ["M9", 315.000, 168.260],
  ["M9", 315.000, 172.260],
  ["M9", 315.000, 176.260],
  ["M9", 307.000, 214.260],
  ["M9", 307.000, 218.260],
  ["M9", 307.000, 222.260],
  ["M9", 307.000, 226.260],
  ["M9", 315.000, 214.260],
  ["M9", 315.000, 218.260],
  ["M9", 315.000, 222.260],
  ["M9", 315.000, 226.260],
  ["M9", 307.000, 264.260],
  ["M9", 307.000, 268.260],
  ["M9", 307.000, 272.260],
  ["M9", 307.000, 276.260],
  ["M9", 315.000, 264.260],
  ["M9", 315.000, 268.260],
  ["M9", 315.000, 272.260],
  ["M9", 315.000, 276.260],
  ["M9", 355.000, 14.260],
  ["M9", 355.000, 18.260],
  ["M9", 355.000, 22.260],
  ["M9", 355.000, 26.260],
  ["M9", 363.000, 14.260],
  ["M9", 363.000, 18.260],
  ["M9", 363.000, 22.260],
  ["M9", 363.000, 26.260],
  ["M9", 355.000, 64.260],
  ["M9", 355.000, 68.260],
  ["M9", 355.000, 72.260],
  ["M9", 355.000, 76.260],
  ["M9", 363.000, 64.260],
  ["M9", 363.000, 68.260],
  ["M9", 363.000, 72.260],
  ["M9", 363.000, 76.260],
  ["M9", 355.000, 114.260],
  ["M9", 355.000, 118.260],
  ["M9", 355.000, 122.260],
  ["M9", 355.000, 126.260],
  ["M9", 363.000, 114.260],
  ["M9", 363.000, 118.260],
  ["M9", 363.000, 122.260],
  ["M9", 363.000, 126.260],
  ["M9", 355.000, 164.260],
  ["M9", 355.000, 168.260],
  ["M9", 355.000, 172.260],
  ["M9", 355.000, 176.260],
  ["M9", 363.000, 164.260],
  ["M9", 363.000, 168.260],
  ["M9", 363.000, 172.260],
  ["M9", 363.000, 176.260],
  ["M9", 355.000, 214.260],
  ["M9", 355.000, 218.260],
  ["M9", 355.000, 222.260],
  ["M9", 355.000, 226.260],
  ["M9", 363.000, 214.260],
  ["M9", 363.000, 218.260],
  ["M9", 363.000, 222.260],
  ["M9", 363.000, 226.260],
  ["M9", 355.000, 264.260],
  ["M9", 355.000, 268.260],
  ["M9", 355.000, 272.260],
  ["M9", 355.000, 276.260],
  ["M9", 363.000, 264.260],
  ["M9", 363.000, 268.260],
  ["M9", 363.000, 272.260],
  ["M9", 363.000, 276.260]
]
