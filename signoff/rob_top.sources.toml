[power]
sources.VDD = [["M9", 27.836, 41.28], ["M9", 37.836, 41.28], ["M9", 127.836, 41.28], ["M9", 137.836, 41.28], ["M9", 227.836, 41.28], ["M9", 237.836, 41.28], ["M9", 327.836, 41.28], ["M9", 337.836, 41.28], ["M9", 77.836, 91.28], ["M9", 87.836, 91.28], ["M9", 177.836, 91.28], ["M9", 187.836, 91.28], ["M9", 277.836, 91.28], ["M9", 287.836, 91.28], ["M9", 377.836, 91.28], ["M9", 387.836, 91.28], ["M9", 27.836, 141.28], ["M9", 37.836, 141.28], ["M9", 127.836, 141.28], ["M9", 137.836, 141.28], ["M9", 227.836, 141.28], ["M9", 237.836, 141.28], ["M9", 327.836, 141.28], ["M9", 337.836, 141.28], ["M9", 77.836, 191.28], ["M9", 87.836, 191.28], ["M9", 177.836, 191.28], ["M9", 187.836, 191.28], ["M9", 277.836, 191.28], ["M9", 287.836, 191.28], ["M9", 377.836, 191.28], ["M9", 387.836, 191.28], ["M9", 27.836, 241.28], ["M9", 37.836, 241.28], ["M9", 127.836, 241.28], ["M9", 137.836, 241.28], ["M9", 227.836, 241.28], ["M9", 237.836, 241.28], ["M9", 327.836, 241.28], ["M9", 337.836, 241.28]]
sources.VSS = [["M9", 72.836, 41.28], ["M9", 82.836, 41.28], ["M9", 172.836, 41.28], ["M9", 182.836, 41.28], ["M9", 272.836, 41.28], ["M9", 282.836, 41.28], ["M9", 372.836, 41.28], ["M9", 382.836, 41.28], ["M9", 22.836, 91.28], ["M9", 32.836, 91.28], ["M9", 122.836, 91.28], ["M9", 132.836, 91.28], ["M9", 222.836, 91.28], ["M9", 232.836, 91.28], ["M9", 322.836, 91.28], ["M9", 332.836, 91.28], ["M9", 72.836, 141.28], ["M9", 82.836, 141.28], ["M9", 172.836, 141.28], ["M9", 182.836, 141.28], ["M9", 272.836, 141.28], ["M9", 282.836, 141.28], ["M9", 372.836, 141.28], ["M9", 382.836, 141.28], ["M9", 22.836, 191.28], ["M9", 32.836, 191.28], ["M9", 122.836, 191.28], ["M9", 132.836, 191.28], ["M9", 222.836, 191.28], ["M9", 232.836, 191.28], ["M9", 322.836, 191.28], ["M9", 332.836, 191.28], ["M9", 72.836, 241.28], ["M9", 82.836, 241.28], ["M9", 172.836, 241.28], ["M9", 182.836, 241.28], ["M9", 272.836, 241.28], ["M9", 282.836, 241.28], ["M9", 372.836, 241.28], ["M9", 382.836, 241.28]]
