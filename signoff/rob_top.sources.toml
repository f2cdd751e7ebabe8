[power]
sources.VDD = [["M9", 24.086, 33.28], ["M9", 29.086, 33.28], ["M9", 34.086, 33.28], ["M9", 24.086, 35.28], ["M9", 29.086, 35.28], ["M9", 34.086, 35.28], ["M9", 24.086, 37.28], ["M9", 29.086, 37.28], ["M9", 34.086, 37.28], ["M9", 24.086, 39.28], ["M9", 29.086, 39.28], ["M9", 34.086, 39.28], ["M9", 24.086, 41.28], ["M9", 29.086, 41.28], ["M9", 34.086, 41.28], ["M9", 24.086, 43.28], ["M9", 29.086, 43.28], ["M9", 34.086, 43.28], ["M9", 24.086, 45.28], ["M9", 29.086, 45.28], ["M9", 34.086, 45.28], ["M9", 24.086, 47.28], ["M9", 29.086, 47.28], ["M9", 34.086, 47.28], ["M9", 24.086, 49.28], ["M9", 29.086, 49.28], ["M9", 34.086, 49.28], ["M9", 124.086, 33.28], ["M9", 129.086, 33.28], ["M9", 134.086, 33.28], ["M9", 124.086, 35.28], ["M9", 129.086, 35.28], ["M9", 134.086, 35.28], ["M9", 124.086, 37.28], ["M9", 129.086, 37.28], ["M9", 134.086, 37.28], ["M9", 124.086, 39.28], ["M9", 129.086, 39.28], ["M9", 134.086, 39.28], ["M9", 124.086, 41.28], ["M9", 129.086, 41.28], ["M9", 134.086, 41.28], ["M9", 124.086, 43.28], ["M9", 129.086, 43.28], ["M9", 134.086, 43.28], ["M9", 124.086, 45.28], ["M9", 129.086, 45.28], ["M9", 134.086, 45.28], ["M9", 124.086, 47.28], ["M9", 129.086, 47.28], ["M9", 134.086, 47.28], ["M9", 124.086, 49.28], ["M9", 129.086, 49.28], ["M9", 134.086, 49.28], ["M9", 224.086, 33.28], ["M9", 229.086, 33.28], ["M9", 234.086, 33.28], ["M9", 224.086, 35.28], ["M9", 229.086, 35.28], ["M9", 234.086, 35.28], ["M9", 224.086, 37.28], ["M9", 229.086, 37.28], ["M9", 234.086, 37.28], ["M9", 224.086, 39.28], ["M9", 229.086, 39.28], ["M9", 234.086, 39.28], ["M9", 224.086, 41.28], ["M9", 229.086, 41.28], ["M9", 234.086, 41.28], ["M9", 224.086, 43.28], ["M9", 229.086, 43.28], ["M9", 234.086, 43.28], ["M9", 224.086, 45.28], ["M9", 229.086, 45.28], ["M9", 234.086, 45.28], ["M9", 224.086, 47.28], ["M9", 229.086, 47.28], ["M9", 234.086, 47.28], ["M9", 224.086, 49.28], ["M9", 229.086, 49.28], ["M9", 234.086, 49.28], ["M9", 324.086, 33.28], ["M9", 329.086, 33.28], ["M9", 334.086, 33.28], ["M9", 324.086, 35.28], ["M9", 329.086, 35.28], ["M9", 334.086, 35.28], ["M9", 324.086, 37.28], ["M9", 329.086, 37.28], ["M9", 334.086, 37.28], ["M9", 324.086, 39.28], ["M9", 329.086, 39.28], ["M9", 334.086, 39.28], ["M9", 324.086, 41.28], ["M9", 329.086, 41.28], ["M9", 334.086, 41.28], ["M9", 324.086, 43.28], ["M9", 329.086, 43.28], ["M9", 334.086, 43.28], ["M9", 324.086, 45.28], ["M9", 329.086, 45.28], ["M9", 334.086, 45.28], ["M9", 324.086, 47.28], ["M9", 329.086, 47.28], ["M9", 334.086, 47.28], ["M9", 324.086, 49.28], ["M9", 329.086, 49.28], ["M9", 334.086, 49.28], ["M9", 74.086, 83.28], ["M9", 79.086, 83.28], ["M9", 84.086, 83.28], ["M9", 74.086, 85.28], ["M9", 79.086, 85.28], ["M9", 84.086, 85.28], ["M9", 74.086, 87.28], ["M9", 79.086, 87.28], ["M9", 84.086, 87.28], ["M9", 74.086, 89.28], ["M9", 79.086, 89.28], ["M9", 84.086, 89.28], ["M9", 74.086, 91.28], ["M9", 79.086, 91.28], ["M9", 84.086, 91.28], ["M9", 74.086, 93.28], ["M9", 79.086, 93.28], ["M9", 84.086, 93.28], ["M9", 74.086, 95.28], ["M9", 79.086, 95.28], ["M9", 84.086, 95.28], ["M9", 74.086, 97.28], ["M9", 79.086, 97.28], ["M9", 84.086, 97.28], ["M9", 74.086, 99.28], ["M9", 79.086, 99.28], ["M9", 84.086, 99.28], ["M9", 174.086, 83.28], ["M9", 179.086, 83.28], ["M9", 184.086, 83.28], ["M9", 174.086, 85.28], ["M9", 179.086, 85.28], ["M9", 184.086, 85.28], ["M9", 174.086, 87.28], ["M9", 179.086, 87.28], ["M9", 184.086, 87.28], ["M9", 174.086, 89.28], ["M9", 179.086, 89.28], ["M9", 184.086, 89.28], ["M9", 174.086, 91.28], ["M9", 179.086, 91.28], ["M9", 184.086, 91.28], ["M9", 174.086, 93.28], ["M9", 179.086, 93.28], ["M9", 184.086, 93.28], ["M9", 174.086, 95.28], ["M9", 179.086, 95.28], ["M9", 184.086, 95.28], ["M9", 174.086, 97.28], ["M9", 179.086, 97.28], ["M9", 184.086, 97.28], ["M9", 174.086, 99.28], ["M9", 179.086, 99.28], ["M9", 184.086, 99.28], ["M9", 274.086, 83.28], ["M9", 279.086, 83.28], ["M9", 284.086, 83.28], ["M9", 274.086, 85.28], ["M9", 279.086, 85.28], ["M9", 284.086, 85.28], ["M9", 274.086, 87.28], ["M9", 279.086, 87.28], ["M9", 284.086, 87.28], ["M9", 274.086, 89.28], ["M9", 279.086, 89.28], ["M9", 284.086, 89.28], ["M9", 274.086, 91.28], ["M9", 279.086, 91.28], ["M9", 284.086, 91.28], ["M9", 274.086, 93.28], ["M9", 279.086, 93.28], ["M9", 284.086, 93.28], ["M9", 274.086, 95.28], ["M9", 279.086, 95.28], ["M9", 284.086, 95.28], ["M9", 274.086, 97.28], ["M9", 279.086, 97.28], ["M9", 284.086, 97.28], ["M9", 274.086, 99.28], ["M9", 279.086, 99.28], ["M9", 284.086, 99.28], ["M9", 374.086, 83.28], ["M9", 379.086, 83.28], ["M9", 384.086, 83.28], ["M9", 374.086, 85.28], ["M9", 379.086, 85.28], ["M9", 384.086, 85.28], ["M9", 374.086, 87.28], ["M9", 379.086, 87.28], ["M9", 384.086, 87.28], ["M9", 374.086, 89.28], ["M9", 379.086, 89.28], ["M9", 384.086, 89.28], ["M9", 374.086, 91.28], ["M9", 379.086, 91.28], ["M9", 384.086, 91.28], ["M9", 374.086, 93.28], ["M9", 379.086, 93.28], ["M9", 384.086, 93.28], ["M9", 374.086, 95.28], ["M9", 379.086, 95.28], ["M9", 384.086, 95.28], ["M9", 374.086, 97.28], ["M9", 379.086, 97.28], ["M9", 384.086, 97.28], ["M9", 374.086, 99.28], ["M9", 379.086, 99.28], ["M9", 384.086, 99.28], ["M9", 24.086, 133.28], ["M9", 29.086, 133.28], ["M9", 34.086, 133.28], ["M9", 24.086, 135.28], ["M9", 29.086, 135.28], ["M9", 34.086, 135.28], ["M9", 24.086, 137.28], ["M9", 29.086, 137.28], ["M9", 34.086, 137.28], ["M9", 24.086, 139.28], ["M9", 29.086, 139.28], ["M9", 34.086, 139.28], ["M9", 24.086, 141.28], ["M9", 29.086, 141.28], ["M9", 34.086, 141.28], ["M9", 24.086, 143.28], ["M9", 29.086, 143.28], ["M9", 34.086, 143.28], ["M9", 24.086, 145.28], ["M9", 29.086, 145.28], ["M9", 34.086, 145.28], ["M9", 24.086, 147.28], ["M9", 29.086, 147.28], ["M9", 34.086, 147.28], ["M9", 24.086, 149.28], ["M9", 29.086, 149.28], ["M9", 34.086, 149.28], ["M9", 124.086, 133.28], ["M9", 129.086, 133.28], ["M9", 134.086, 133.28], ["M9", 124.086, 135.28], ["M9", 129.086, 135.28], ["M9", 134.086, 135.28], ["M9", 124.086, 137.28], ["M9", 129.086, 137.28], ["M9", 134.086, 137.28], ["M9", 124.086, 139.28], ["M9", 129.086, 139.28], ["M9", 134.086, 139.28], ["M9", 124.086, 141.28], ["M9", 129.086, 141.28], ["M9", 134.086, 141.28], ["M9", 124.086, 143.28], ["M9", 129.086, 143.28], ["M9", 134.086, 143.28], ["M9", 124.086, 145.28], ["M9", 129.086, 145.28], ["M9", 134.086, 145.28], ["M9", 124.086, 147.28], ["M9", 129.086, 147.28], ["M9", 134.086, 147.28], ["M9", 124.086, 149.28], ["M9", 129.086, 149.28], ["M9", 134.086, 149.28], ["M9", 224.086, 133.28], ["M9", 229.086, 133.28], ["M9", 234.086, 133.28], ["M9", 224.086, 135.28], ["M9", 229.086, 135.28], ["M9", 234.086, 135.28], ["M9", 224.086, 137.28], ["M9", 229.086, 137.28], ["M9", 234.086, 137.28], ["M9", 224.086, 139.28], ["M9", 229.086, 139.28], ["M9", 234.086, 139.28], ["M9", 224.086, 141.28], ["M9", 229.086, 141.28], ["M9", 234.086, 141.28], ["M9", 224.086, 143.28], ["M9", 229.086, 143.28], ["M9", 234.086, 143.28], ["M9", 224.086, 145.28], ["M9", 229.086, 145.28], ["M9", 234.086, 145.28], ["M9", 224.086, 147.28], ["M9", 229.086, 147.28], ["M9", 234.086, 147.28], ["M9", 224.086, 149.28], ["M9", 229.086, 149.28], ["M9", 234.086, 149.28], ["M9", 324.086, 133.28], ["M9", 329.086, 133.28], ["M9", 334.086, 133.28], ["M9", 324.086, 135.28], ["M9", 329.086, 135.28], ["M9", 334.086, 135.28], ["M9", 324.086, 137.28], ["M9", 329.086, 137.28], ["M9", 334.086, 137.28], ["M9", 324.086, 139.28], ["M9", 329.086, 139.28], ["M9", 334.086, 139.28], ["M9", 324.086, 141.28], ["M9", 329.086, 141.28], ["M9", 334.086, 141.28], ["M9", 324.086, 143.28], ["M9", 329.086, 143.28], ["M9", 334.086, 143.28], ["M9", 324.086, 145.28], ["M9", 329.086, 145.28], ["M9", 334.086, 145.28], ["M9", 324.086, 147.28], ["M9", 329.086, 147.28], ["M9", 334.086, 147.28], ["M9", 324.086, 149.28], ["M9", 329.086, 149.28], ["M9", 334.086, 149.28], ["M9", 74.086, 183.28], ["M9", 79.086, 183.28], ["M9", 84.086, 183.28], ["M9", 74.086, 185.28], ["M9", 79.086, 185.28], ["M9", 84.086, 185.28], ["M9", 74.086, 187.28], ["M9", 79.086, 187.28], ["M9", 84.086, 187.28], ["M9", 74.086, 189.28], ["M9", 79.086, 189.28], ["M9", 84.086, 189.28], ["M9", 74.086, 191.28], ["M9", 79.086, 191.28], ["M9", 84.086, 191.28], ["M9", 74.086, 193.28], ["M9", 79.086, 193.28], ["M9", 84.086, 193.28], ["M9", 74.086, 195.28], ["M9", 79.086, 195.28], ["M9", 84.086, 195.28], ["M9", 74.086, 197.28], ["M9", 79.086, 197.28], ["M9", 84.086, 197.28], ["M9", 74.086, 199.28], ["M9", 79.086, 199.28], ["M9", 84.086, 199.28], ["M9", 174.086, 183.28], ["M9", 179.086, 183.28], ["M9", 184.086, 183.28], ["M9", 174.086, 185.28], ["M9", 179.086, 185.28], ["M9", 184.086, 185.28], ["M9", 174.086, 187.28], ["M9", 179.086, 187.28], ["M9", 184.086, 187.28], ["M9", 174.086, 189.28], ["M9", 179.086, 189.28], ["M9", 184.086, 189.28], ["M9", 174.086, 191.28], ["M9", 179.086, 191.28], ["M9", 184.086, 191.28], ["M9", 174.086, 193.28], ["M9", 179.086, 193.28], ["M9", 184.086, 193.28], ["M9", 174.086, 195.28], ["M9", 179.086, 195.28], ["M9", 184.086, 195.28], ["M9", 174.086, 197.28], ["M9", 179.086, 197.28], ["M9", 184.086, 197.28], ["M9", 174.086, 199.28], ["M9", 179.086, 199.28], ["M9", 184.086, 199.28], ["M9", 274.086, 183.28], ["M9", 279.086, 183.28], ["M9", 284.086, 183.28], ["M9", 274.086, 185.28], ["M9", 279.086, 185.28], ["M9", 284.086, 185.28], ["M9", 274.086, 187.28], ["M9", 279.086, 187.28], ["M9", 284.086, 187.28], ["M9", 274.086, 189.28], ["M9", 279.086, 189.28], ["M9", 284.086, 189.28], ["M9", 274.086, 191.28], ["M9", 279.086, 191.28], ["M9", 284.086, 191.28], ["M9", 274.086, 193.28], ["M9", 279.086, 193.28], ["M9", 284.086, 193.28], ["M9", 274.086, 195.28], ["M9", 279.086, 195.28], ["M9", 284.086, 195.28], ["M9", 274.086, 197.28], ["M9", 279.086, 197.28], ["M9", 284.086, 197.28], ["M9", 274.086, 199.28], ["M9", 279.086, 199.28], ["M9", 284.086, 199.28], ["M9", 374.086, 183.28], ["M9", 379.086, 183.28], ["M9", 384.086, 183.28], ["M9", 374.086, 185.28], ["M9", 379.086, 185.28], ["M9", 384.086, 185.28], ["M9", 374.086, 187.28], ["M9", 379.086, 187.28], ["M9", 384.086, 187.28], ["M9", 374.086, 189.28], ["M9", 379.086, 189.28], ["M9", 384.086, 189.28], ["M9", 374.086, 191.28], ["M9", 379.086, 191.28], ["M9", 384.086, 191.28], ["M9", 374.086, 193.28], ["M9", 379.086, 193.28], ["M9", 384.086, 193.28], ["M9", 374.086, 195.28], ["M9", 379.086, 195.28], ["M9", 384.086, 195.28], ["M9", 374.086, 197.28], ["M9", 379.086, 197.28], ["M9", 384.086, 197.28], ["M9", 374.086, 199.28], ["M9", 379.086, 199.28], ["M9", 384.086, 199.28], ["M9", 24.086, 233.28], ["M9", 29.086, 233.28], ["M9", 34.086, 233.28], ["M9", 24.086, 235.28], ["M9", 29.086, 235.28], ["M9", 34.086, 235.28], ["M9", 24.086, 237.28], ["M9", 29.086, 237.28], ["M9", 34.086, 237.28], ["M9", 24.086, 239.28], ["M9", 29.086, 239.28], ["M9", 34.086, 239.28], ["M9", 24.086, 241.28], ["M9", 29.086, 241.28], ["M9", 34.086, 241.28], ["M9", 24.086, 243.28], ["M9", 29.086, 243.28], ["M9", 34.086, 243.28], ["M9", 24.086, 245.28], ["M9", 29.086, 245.28], ["M9", 34.086, 245.28], ["M9", 24.086, 247.28], ["M9", 29.086, 247.28], ["M9", 34.086, 247.28], ["M9", 24.086, 249.28], ["M9", 29.086, 249.28], ["M9", 34.086, 249.28], ["M9", 124.086, 233.28], ["M9", 129.086, 233.28], ["M9", 134.086, 233.28], ["M9", 124.086, 235.28], ["M9", 129.086, 235.28], ["M9", 134.086, 235.28], ["M9", 124.086, 237.28], ["M9", 129.086, 237.28], ["M9", 134.086, 237.28], ["M9", 124.086, 239.28], ["M9", 129.086, 239.28], ["M9", 134.086, 239.28], ["M9", 124.086, 241.28], ["M9", 129.086, 241.28], ["M9", 134.086, 241.28], ["M9", 124.086, 243.28], ["M9", 129.086, 243.28], ["M9", 134.086, 243.28], ["M9", 124.086, 245.28], ["M9", 129.086, 245.28], ["M9", 134.086, 245.28], ["M9", 124.086, 247.28], ["M9", 129.086, 247.28], ["M9", 134.086, 247.28], ["M9", 124.086, 249.28], ["M9", 129.086, 249.28], ["M9", 134.086, 249.28], ["M9", 224.086, 233.28], ["M9", 229.086, 233.28], ["M9", 234.086, 233.28], ["M9", 224.086, 235.28], ["M9", 229.086, 235.28], ["M9", 234.086, 235.28], ["M9", 224.086, 237.28], ["M9", 229.086, 237.28], ["M9", 234.086, 237.28], ["M9", 224.086, 239.28], ["M9", 229.086, 239.28], ["M9", 234.086, 239.28], ["M9", 224.086, 241.28], ["M9", 229.086, 241.28], ["M9", 234.086, 241.28], ["M9", 224.086, 243.28], ["M9", 229.086, 243.28], ["M9", 234.086, 243.28], ["M9", 224.086, 245.28], ["M9", 229.086, 245.28], ["M9", 234.086, 245.28], ["M9", 224.086, 247.28], ["M9", 229.086, 247.28], ["M9", 234.086, 247.28], ["M9", 224.086, 249.28], ["M9", 229.086, 249.28], ["M9", 234.086, 249.28], ["M9", 324.086, 233.28], ["M9", 329.086, 233.28], ["M9", 334.086, 233.28], ["M9", 324.086, 235.28], ["M9", 329.086, 235.28], ["M9", 334.086, 235.28], ["M9", 324.086, 237.28], ["M9", 329.086, 237.28], ["M9", 334.086, 237.28], ["M9", 324.086, 239.28], ["M9", 329.086, 239.28], ["M9", 334.086, 239.28], ["M9", 324.086, 241.28], ["M9", 329.086, 241.28], ["M9", 334.086, 241.28], ["M9", 324.086, 243.28], ["M9", 329.086, 243.28], ["M9", 334.086, 243.28], ["M9", 324.086, 245.28], ["M9", 329.086, 245.28], ["M9", 334.086, 245.28], ["M9", 324.086, 247.28], ["M9", 329.086, 247.28], ["M9", 334.086, 247.28], ["M9", 324.086, 249.28], ["M9", 329.086, 249.28], ["M9", 334.086, 249.28]]
sources.VSS = [["M9", 76.586, 33.28], ["M9", 81.586, 33.28], ["M9", 86.586, 33.28], ["M9", 76.586, 35.28], ["M9", 81.586, 35.28], ["M9", 86.586, 35.28], ["M9", 76.586, 37.28], ["M9", 81.586, 37.28], ["M9", 86.586, 37.28], ["M9", 76.586, 39.28], ["M9", 81.586, 39.28], ["M9", 86.586, 39.28], ["M9", 76.586, 41.28], ["M9", 81.586, 41.28], ["M9", 86.586, 41.28], ["M9", 76.586, 43.28], ["M9", 81.586, 43.28], ["M9", 86.586, 43.28], ["M9", 76.586, 45.28], ["M9", 81.586, 45.28], ["M9", 86.586, 45.28], ["M9", 76.586, 47.28], ["M9", 81.586, 47.28], ["M9", 86.586, 47.28], ["M9", 76.586, 49.28], ["M9", 81.586, 49.28], ["M9", 86.586, 49.28], ["M9", 176.586, 33.28], ["M9", 181.586, 33.28], ["M9", 186.586, 33.28], ["M9", 176.586, 35.28], ["M9", 181.586, 35.28], ["M9", 186.586, 35.28], ["M9", 176.586, 37.28], ["M9", 181.586, 37.28], ["M9", 186.586, 37.28], ["M9", 176.586, 39.28], ["M9", 181.586, 39.28], ["M9", 186.586, 39.28], ["M9", 176.586, 41.28], ["M9", 181.586, 41.28], ["M9", 186.586, 41.28], ["M9", 176.586, 43.28], ["M9", 181.586, 43.28], ["M9", 186.586, 43.28], ["M9", 176.586, 45.28], ["M9", 181.586, 45.28], ["M9", 186.586, 45.28], ["M9", 176.586, 47.28], ["M9", 181.586, 47.28], ["M9", 186.586, 47.28], ["M9", 176.586, 49.28], ["M9", 181.586, 49.28], ["M9", 186.586, 49.28], ["M9", 276.586, 33.28], ["M9", 281.586, 33.28], ["M9", 286.586, 33.28], ["M9", 276.586, 35.28], ["M9", 281.586, 35.28], ["M9", 286.586, 35.28], ["M9", 276.586, 37.28], ["M9", 281.586, 37.28], ["M9", 286.586, 37.28], ["M9", 276.586, 39.28], ["M9", 281.586, 39.28], ["M9", 286.586, 39.28], ["M9", 276.586, 41.28], ["M9", 281.586, 41.28], ["M9", 286.586, 41.28], ["M9", 276.586, 43.28], ["M9", 281.586, 43.28], ["M9", 286.586, 43.28], ["M9", 276.586, 45.28], ["M9", 281.586, 45.28], ["M9", 286.586, 45.28], ["M9", 276.586, 47.28], ["M9", 281.586, 47.28], ["M9", 286.586, 47.28], ["M9", 276.586, 49.28], ["M9", 281.586, 49.28], ["M9", 286.586, 49.28], ["M9", 376.586, 33.28], ["M9", 381.586, 33.28], ["M9", 386.586, 33.28], ["M9", 376.586, 35.28], ["M9", 381.586, 35.28], ["M9", 386.586, 35.28], ["M9", 376.586, 37.28], ["M9", 381.586, 37.28], ["M9", 386.586, 37.28], ["M9", 376.586, 39.28], ["M9", 381.586, 39.28], ["M9", 386.586, 39.28], ["M9", 376.586, 41.28], ["M9", 381.586, 41.28], ["M9", 386.586, 41.28], ["M9", 376.586, 43.28], ["M9", 381.586, 43.28], ["M9", 386.586, 43.28], ["M9", 376.586, 45.28], ["M9", 381.586, 45.28], ["M9", 386.586, 45.28], ["M9", 376.586, 47.28], ["M9", 381.586, 47.28], ["M9", 386.586, 47.28], ["M9", 376.586, 49.28], ["M9", 381.586, 49.28], ["M9", 386.586, 49.28], ["M9", 26.586, 83.28], ["M9", 31.586, 83.28], ["M9", 36.586, 83.28], ["M9", 26.586, 85.28], ["M9", 31.586, 85.28], ["M9", 36.586, 85.28], ["M9", 26.586, 87.28], ["M9", 31.586, 87.28], ["M9", 36.586, 87.28], ["M9", 26.586, 89.28], ["M9", 31.586, 89.28], ["M9", 36.586, 89.28], ["M9", 26.586, 91.28], ["M9", 31.586, 91.28], ["M9", 36.586, 91.28], ["M9", 26.586, 93.28], ["M9", 31.586, 93.28], ["M9", 36.586, 93.28], ["M9", 26.586, 95.28], ["M9", 31.586, 95.28], ["M9", 36.586, 95.28], ["M9", 26.586, 97.28], ["M9", 31.586, 97.28], ["M9", 36.586, 97.28], ["M9", 26.586, 99.28], ["M9", 31.586, 99.28], ["M9", 36.586, 99.28], ["M9", 126.586, 83.28], ["M9", 131.586, 83.28], ["M9", 136.586, 83.28], ["M9", 126.586, 85.28], ["M9", 131.586, 85.28], ["M9", 136.586, 85.28], ["M9", 126.586, 87.28], ["M9", 131.586, 87.28], ["M9", 136.586, 87.28], ["M9", 126.586, 89.28], ["M9", 131.586, 89.28], ["M9", 136.586, 89.28], ["M9", 126.586, 91.28], ["M9", 131.586, 91.28], ["M9", 136.586, 91.28], ["M9", 126.586, 93.28], ["M9", 131.586, 93.28], ["M9", 136.586, 93.28], ["M9", 126.586, 95.28], ["M9", 131.586, 95.28], ["M9", 136.586, 95.28], ["M9", 126.586, 97.28], ["M9", 131.586, 97.28], ["M9", 136.586, 97.28], ["M9", 126.586, 99.28], ["M9", 131.586, 99.28], ["M9", 136.586, 99.28], ["M9", 226.586, 83.28], ["M9", 231.586, 83.28], ["M9", 236.586, 83.28], ["M9", 226.586, 85.28], ["M9", 231.586, 85.28], ["M9", 236.586, 85.28], ["M9", 226.586, 87.28], ["M9", 231.586, 87.28], ["M9", 236.586, 87.28], ["M9", 226.586, 89.28], ["M9", 231.586, 89.28], ["M9", 236.586, 89.28], ["M9", 226.586, 91.28], ["M9", 231.586, 91.28], ["M9", 236.586, 91.28], ["M9", 226.586, 93.28], ["M9", 231.586, 93.28], ["M9", 236.586, 93.28], ["M9", 226.586, 95.28], ["M9", 231.586, 95.28], ["M9", 236.586, 95.28], ["M9", 226.586, 97.28], ["M9", 231.586, 97.28], ["M9", 236.586, 97.28], ["M9", 226.586, 99.28], ["M9", 231.586, 99.28], ["M9", 236.586, 99.28], ["M9", 326.586, 83.28], ["M9", 331.586, 83.28], ["M9", 336.586, 83.28], ["M9", 326.586, 85.28], ["M9", 331.586, 85.28], ["M9", 336.586, 85.28], ["M9", 326.586, 87.28], ["M9", 331.586, 87.28], ["M9", 336.586, 87.28], ["M9", 326.586, 89.28], ["M9", 331.586, 89.28], ["M9", 336.586, 89.28], ["M9", 326.586, 91.28], ["M9", 331.586, 91.28], ["M9", 336.586, 91.28], ["M9", 326.586, 93.28], ["M9", 331.586, 93.28], ["M9", 336.586, 93.28], ["M9", 326.586, 95.28], ["M9", 331.586, 95.28], ["M9", 336.586, 95.28], ["M9", 326.586, 97.28], ["M9", 331.586, 97.28], ["M9", 336.586, 97.28], ["M9", 326.586, 99.28], ["M9", 331.586, 99.28], ["M9", 336.586, 99.28], ["M9", 76.586, 133.28], ["M9", 81.586, 133.28], ["M9", 86.586, 133.28], ["M9", 76.586, 135.28], ["M9", 81.586, 135.28], ["M9", 86.586, 135.28], ["M9", 76.586, 137.28], ["M9", 81.586, 137.28], ["M9", 86.586, 137.28], ["M9", 76.586, 139.28], ["M9", 81.586, 139.28], ["M9", 86.586, 139.28], ["M9", 76.586, 141.28], ["M9", 81.586, 141.28], ["M9", 86.586, 141.28], ["M9", 76.586, 143.28], ["M9", 81.586, 143.28], ["M9", 86.586, 143.28], ["M9", 76.586, 145.28], ["M9", 81.586, 145.28], ["M9", 86.586, 145.28], ["M9", 76.586, 147.28], ["M9", 81.586, 147.28], ["M9", 86.586, 147.28], ["M9", 76.586, 149.28], ["M9", 81.586, 149.28], ["M9", 86.586, 149.28], ["M9", 176.586, 133.28], ["M9", 181.586, 133.28], ["M9", 186.586, 133.28], ["M9", 176.586, 135.28], ["M9", 181.586, 135.28], ["M9", 186.586, 135.28], ["M9", 176.586, 137.28], ["M9", 181.586, 137.28], ["M9", 186.586, 137.28], ["M9", 176.586, 139.28], ["M9", 181.586, 139.28], ["M9", 186.586, 139.28], ["M9", 176.586, 141.28], ["M9", 181.586, 141.28], ["M9", 186.586, 141.28], ["M9", 176.586, 143.28], ["M9", 181.586, 143.28], ["M9", 186.586, 143.28], ["M9", 176.586, 145.28], ["M9", 181.586, 145.28], ["M9", 186.586, 145.28], ["M9", 176.586, 147.28], ["M9", 181.586, 147.28], ["M9", 186.586, 147.28], ["M9", 176.586, 149.28], ["M9", 181.586, 149.28], ["M9", 186.586, 149.28], ["M9", 276.586, 133.28], ["M9", 281.586, 133.28], ["M9", 286.586, 133.28], ["M9", 276.586, 135.28], ["M9", 281.586, 135.28], ["M9", 286.586, 135.28], ["M9", 276.586, 137.28], ["M9", 281.586, 137.28], ["M9", 286.586, 137.28], ["M9", 276.586, 139.28], ["M9", 281.586, 139.28], ["M9", 286.586, 139.28], ["M9", 276.586, 141.28], ["M9", 281.586, 141.28], ["M9", 286.586, 141.28], ["M9", 276.586, 143.28], ["M9", 281.586, 143.28], ["M9", 286.586, 143.28], ["M9", 276.586, 145.28], ["M9", 281.586, 145.28], ["M9", 286.586, 145.28], ["M9", 276.586, 147.28], ["M9", 281.586, 147.28], ["M9", 286.586, 147.28], ["M9", 276.586, 149.28], ["M9", 281.586, 149.28], ["M9", 286.586, 149.28], ["M9", 376.586, 133.28], ["M9", 381.586, 133.28], ["M9", 386.586, 133.28], ["M9", 376.586, 135.28], ["M9", 381.586, 135.28], ["M9", 386.586, 135.28], ["M9", 376.586, 137.28], ["M9", 381.586, 137.28], ["M9", 386.586, 137.28], ["M9", 376.586, 139.28], ["M9", 381.586, 139.28], ["M9", 386.586, 139.28], ["M9", 376.586, 141.28], ["M9", 381.586, 141.28], ["M9", 386.586, 141.28], ["M9", 376.586, 143.28], ["M9", 381.586, 143.28], ["M9", 386.586, 143.28], ["M9", 376.586, 145.28], ["M9", 381.586, 145.28], ["M9", 386.586, 145.28], ["M9", 376.586, 147.28], ["M9", 381.586, 147.28], ["M9", 386.586, 147.28], ["M9", 376.586, 149.28], ["M9", 381.586, 149.28], ["M9", 386.586, 149.28], ["M9", 26.586, 183.28], ["M9", 31.586, 183.28], ["M9", 36.586, 183.28], ["M9", 26.586, 185.28], ["M9", 31.586, 185.28], ["M9", 36.586, 185.28], ["M9", 26.586, 187.28], ["M9", 31.586, 187.28], ["M9", 36.586, 187.28], ["M9", 26.586, 189.28], ["M9", 31.586, 189.28], ["M9", 36.586, 189.28], ["M9", 26.586, 191.28], ["M9", 31.586, 191.28], ["M9", 36.586, 191.28], ["M9", 26.586, 193.28], ["M9", 31.586, 193.28], ["M9", 36.586, 193.28], ["M9", 26.586, 195.28], ["M9", 31.586, 195.28], ["M9", 36.586, 195.28], ["M9", 26.586, 197.28], ["M9", 31.586, 197.28], ["M9", 36.586, 197.28], ["M9", 26.586, 199.28], ["M9", 31.586, 199.28], ["M9", 36.586, 199.28], ["M9", 126.586, 183.28], ["M9", 131.586, 183.28], ["M9", 136.586, 183.28], ["M9", 126.586, 185.28], ["M9", 131.586, 185.28], ["M9", 136.586, 185.28], ["M9", 126.586, 187.28], ["M9", 131.586, 187.28], ["M9", 136.586, 187.28], ["M9", 126.586, 189.28], ["M9", 131.586, 189.28], ["M9", 136.586, 189.28], ["M9", 126.586, 191.28], ["M9", 131.586, 191.28], ["M9", 136.586, 191.28], ["M9", 126.586, 193.28], ["M9", 131.586, 193.28], ["M9", 136.586, 193.28], ["M9", 126.586, 195.28], ["M9", 131.586, 195.28], ["M9", 136.586, 195.28], ["M9", 126.586, 197.28], ["M9", 131.586, 197.28], ["M9", 136.586, 197.28], ["M9", 126.586, 199.28], ["M9", 131.586, 199.28], ["M9", 136.586, 199.28], ["M9", 226.586, 183.28], ["M9", 231.586, 183.28], ["M9", 236.586, 183.28], ["M9", 226.586, 185.28], ["M9", 231.586, 185.28], ["M9", 236.586, 185.28], ["M9", 226.586, 187.28], ["M9", 231.586, 187.28], ["M9", 236.586, 187.28], ["M9", 226.586, 189.28], ["M9", 231.586, 189.28], ["M9", 236.586, 189.28], ["M9", 226.586, 191.28], ["M9", 231.586, 191.28], ["M9", 236.586, 191.28], ["M9", 226.586, 193.28], ["M9", 231.586, 193.28], ["M9", 236.586, 193.28], ["M9", 226.586, 195.28], ["M9", 231.586, 195.28], ["M9", 236.586, 195.28], ["M9", 226.586, 197.28], ["M9", 231.586, 197.28], ["M9", 236.586, 197.28], ["M9", 226.586, 199.28], ["M9", 231.586, 199.28], ["M9", 236.586, 199.28], ["M9", 326.586, 183.28], ["M9", 331.586, 183.28], ["M9", 336.586, 183.28], ["M9", 326.586, 185.28], ["M9", 331.586, 185.28], ["M9", 336.586, 185.28], ["M9", 326.586, 187.28], ["M9", 331.586, 187.28], ["M9", 336.586, 187.28], ["M9", 326.586, 189.28], ["M9", 331.586, 189.28], ["M9", 336.586, 189.28], ["M9", 326.586, 191.28], ["M9", 331.586, 191.28], ["M9", 336.586, 191.28], ["M9", 326.586, 193.28], ["M9", 331.586, 193.28], ["M9", 336.586, 193.28], ["M9", 326.586, 195.28], ["M9", 331.586, 195.28], ["M9", 336.586, 195.28], ["M9", 326.586, 197.28], ["M9", 331.586, 197.28], ["M9", 336.586, 197.28], ["M9", 326.586, 199.28], ["M9", 331.586, 199.28], ["M9", 336.586, 199.28], ["M9", 76.586, 233.28], ["M9", 81.586, 233.28], ["M9", 86.586, 233.28], ["M9", 76.586, 235.28], ["M9", 81.586, 235.28], ["M9", 86.586, 235.28], ["M9", 76.586, 237.28], ["M9", 81.586, 237.28], ["M9", 86.586, 237.28], ["M9", 76.586, 239.28], ["M9", 81.586, 239.28], ["M9", 86.586, 239.28], ["M9", 76.586, 241.28], ["M9", 81.586, 241.28], ["M9", 86.586, 241.28], ["M9", 76.586, 243.28], ["M9", 81.586, 243.28], ["M9", 86.586, 243.28], ["M9", 76.586, 245.28], ["M9", 81.586, 245.28], ["M9", 86.586, 245.28], ["M9", 76.586, 247.28], ["M9", 81.586, 247.28], ["M9", 86.586, 247.28], ["M9", 76.586, 249.28], ["M9", 81.586, 249.28], ["M9", 86.586, 249.28], ["M9", 176.586, 233.28], ["M9", 181.586, 233.28], ["M9", 186.586, 233.28], ["M9", 176.586, 235.28], ["M9", 181.586, 235.28], ["M9", 186.586, 235.28], ["M9", 176.586, 237.28], ["M9", 181.586, 237.28], ["M9", 186.586, 237.28], ["M9", 176.586, 239.28], ["M9", 181.586, 239.28], ["M9", 186.586, 239.28], ["M9", 176.586, 241.28], ["M9", 181.586, 241.28], ["M9", 186.586, 241.28], ["M9", 176.586, 243.28], ["M9", 181.586, 243.28], ["M9", 186.586, 243.28], ["M9", 176.586, 245.28], ["M9", 181.586, 245.28], ["M9", 186.586, 245.28], ["M9", 176.586, 247.28], ["M9", 181.586, 247.28], ["M9", 186.586, 247.28], ["M9", 176.586, 249.28], ["M9", 181.586, 249.28], ["M9", 186.586, 249.28], ["M9", 276.586, 233.28], ["M9", 281.586, 233.28], ["M9", 286.586, 233.28], ["M9", 276.586, 235.28], ["M9", 281.586, 235.28], ["M9", 286.586, 235.28], ["M9", 276.586, 237.28], ["M9", 281.586, 237.28], ["M9", 286.586, 237.28], ["M9", 276.586, 239.28], ["M9", 281.586, 239.28], ["M9", 286.586, 239.28], ["M9", 276.586, 241.28], ["M9", 281.586, 241.28], ["M9", 286.586, 241.28], ["M9", 276.586, 243.28], ["M9", 281.586, 243.28], ["M9", 286.586, 243.28], ["M9", 276.586, 245.28], ["M9", 281.586, 245.28], ["M9", 286.586, 245.28], ["M9", 276.586, 247.28], ["M9", 281.586, 247.28], ["M9", 286.586, 247.28], ["M9", 276.586, 249.28], ["M9", 281.586, 249.28], ["M9", 286.586, 249.28], ["M9", 376.586, 233.28], ["M9", 381.586, 233.28], ["M9", 386.586, 233.28], ["M9", 376.586, 235.28], ["M9", 381.586, 235.28], ["M9", 386.586, 235.28], ["M9", 376.586, 237.28], ["M9", 381.586, 237.28], ["M9", 386.586, 237.28], ["M9", 376.586, 239.28], ["M9", 381.586, 239.28], ["M9", 386.586, 239.28], ["M9", 376.586, 241.28], ["M9", 381.586, 241.28], ["M9", 386.586, 241.28], ["M9", 376.586, 243.28], ["M9", 381.586, 243.28], ["M9", 386.586, 243.28], ["M9", 376.586, 245.28], ["M9", 381.586, 245.28], ["M9", 386.586, 245.28], ["M9", 376.586, 247.28], ["M9", 381.586, 247.28], ["M9", 386.586, 247.28], ["M9", 376.586, 249.28], ["M9", 381.586, 249.28], ["M9", 386.586, 249.28]]
