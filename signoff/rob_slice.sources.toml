[power]
sources.VDD = [["M6", 3.036, 127.82], ["M6", 3.036, 119.18], ["M6", 3.036, 110.54], ["M6", 3.036, 101.9], ["M6", 3.036, 93.26], ["M6", 3.036, 84.62], ["M6", 3.036, 75.98], ["M6", 3.036, 67.34], ["M6", 3.036, 58.7], ["M6", 3.036, 50.06], ["M6", 3.036, 41.42], ["M6", 3.036, 32.78], ["M6", 3.036, 24.14], ["M6", 3.036, 15.5], ["M6", 3.036, 6.86], ["M6", 15.708, 127.82], ["M6", 15.708, 119.18], ["M6", 15.708, 110.54], ["M6", 15.708, 101.9], ["M6", 15.708, 93.26], ["M6", 15.708, 84.62], ["M6", 15.708, 75.98], ["M6", 15.708, 67.34], ["M6", 15.708, 58.7], ["M6", 15.708, 50.06], ["M6", 15.708, 41.42], ["M6", 15.708, 32.78], ["M6", 15.708, 24.14], ["M6", 15.708, 15.5], ["M6", 15.708, 6.86], ["M6", 28.38, 127.82], ["M6", 28.38, 119.18], ["M6", 28.38, 110.54], ["M6", 28.38, 101.9], ["M6", 28.38, 93.26], ["M6", 28.38, 84.62], ["M6", 28.38, 75.98], ["M6", 28.38, 67.34], ["M6", 28.38, 58.7], ["M6", 28.38, 50.06], ["M6", 28.38, 41.42], ["M6", 28.38, 32.78], ["M6", 28.38, 24.14], ["M6", 28.38, 15.5], ["M6", 28.38, 6.86], ["M6", 41.052, 127.82], ["M6", 41.052, 119.18], ["M6", 41.052, 110.54], ["M6", 41.052, 101.9], ["M6", 41.052, 93.26], ["M6", 41.052, 84.62], ["M6", 41.052, 75.98], ["M6", 41.052, 67.34], ["M6", 41.052, 58.7], ["M6", 41.052, 50.06], ["M6", 41.052, 41.42], ["M6", 41.052, 32.78], ["M6", 41.052, 24.14], ["M6", 41.052, 15.5], ["M6", 41.052, 6.86], ["M6", 53.724, 127.82], ["M6", 53.724, 119.18], ["M6", 53.724, 110.54], ["M6", 53.724, 101.9], ["M6", 53.724, 93.26], ["M6", 53.724, 84.62], ["M6", 53.724, 75.98], ["M6", 53.724, 67.34], ["M6", 53.724, 58.7], ["M6", 53.724, 50.06], ["M6", 53.724, 41.42], ["M6", 53.724, 32.78], ["M6", 53.724, 24.14], ["M6", 53.724, 15.5], ["M6", 53.724, 6.86], ["M6", 66.396, 127.82], ["M6", 66.396, 119.18], ["M6", 66.396, 110.54], ["M6", 66.396, 101.9], ["M6", 66.396, 93.26], ["M6", 66.396, 84.62], ["M6", 66.396, 75.98], ["M6", 66.396, 67.34], ["M6", 66.396, 58.7], ["M6", 66.396, 50.06], ["M6", 66.396, 41.42], ["M6", 66.396, 32.78], ["M6", 66.396, 24.14], ["M6", 66.396, 15.5], ["M6", 66.396, 6.86], ["M6", 79.068, 127.82], ["M6", 79.068, 119.18], ["M6", 79.068, 110.54], ["M6", 79.068, 101.9], ["M6", 79.068, 93.26], ["M6", 79.068, 84.62], ["M6", 79.068, 75.98], ["M6", 79.068, 67.34], ["M6", 79.068, 58.7], ["M6", 79.068, 50.06], ["M6", 79.068, 41.42], ["M6", 79.068, 32.78], ["M6", 79.068, 24.14], ["M6", 79.068, 15.5], ["M6", 79.068, 6.86], ["M6", 91.74, 127.82], ["M6", 91.74, 119.18], ["M6", 91.74, 110.54], ["M6", 91.74, 101.9], ["M6", 91.74, 93.26], ["M6", 91.74, 84.62], ["M6", 91.74, 75.98], ["M6", 91.74, 67.34], ["M6", 91.74, 58.7], ["M6", 91.74, 50.06], ["M6", 91.74, 41.42], ["M6", 91.74, 32.78], ["M6", 91.74, 24.14], ["M6", 91.74, 15.5], ["M6", 91.74, 6.86], ["M6", 104.412, 127.82], ["M6", 104.412, 119.18], ["M6", 104.412, 110.54], ["M6", 104.412, 101.9], ["M6", 104.412, 93.26], ["M6", 104.412, 84.62], ["M6", 104.412, 75.98], ["M6", 104.412, 67.34], ["M6", 104.412, 58.7], ["M6", 104.412, 50.06], ["M6", 104.412, 41.42], ["M6", 104.412, 32.78], ["M6", 104.412, 24.14], ["M6", 104.412, 15.5], ["M6", 104.412, 6.86]]
sources.VSS = [["M6", 9.372, 123.5], ["M6", 9.372, 114.86], ["M6", 9.372, 106.22], ["M6", 9.372, 97.58], ["M6", 9.372, 88.94], ["M6", 9.372, 80.3], ["M6", 9.372, 71.66], ["M6", 9.372, 63.02], ["M6", 9.372, 54.38], ["M6", 9.372, 45.74], ["M6", 9.372, 37.1], ["M6", 9.372, 28.46], ["M6", 9.372, 19.82], ["M6", 9.372, 11.18], ["M6", 9.372, 2.54], ["M6", 22.044, 123.5], ["M6", 22.044, 114.86], ["M6", 22.044, 106.22], ["M6", 22.044, 97.58], ["M6", 22.044, 88.94], ["M6", 22.044, 80.3], ["M6", 22.044, 71.66], ["M6", 22.044, 63.02], ["M6", 22.044, 54.38], ["M6", 22.044, 45.74], ["M6", 22.044, 37.1], ["M6", 22.044, 28.46], ["M6", 22.044, 19.82], ["M6", 22.044, 11.18], ["M6", 22.044, 2.54], ["M6", 34.716, 123.5], ["M6", 34.716, 114.86], ["M6", 34.716, 106.22], ["M6", 34.716, 97.58], ["M6", 34.716, 88.94], ["M6", 34.716, 80.3], ["M6", 34.716, 71.66], ["M6", 34.716, 63.02], ["M6", 34.716, 54.38], ["M6", 34.716, 45.74], ["M6", 34.716, 37.1], ["M6", 34.716, 28.46], ["M6", 34.716, 19.82], ["M6", 34.716, 11.18], ["M6", 34.716, 2.54], ["M6", 47.388, 123.5], ["M6", 47.388, 114.86], ["M6", 47.388, 106.22], ["M6", 47.388, 97.58], ["M6", 47.388, 88.94], ["M6", 47.388, 80.3], ["M6", 47.388, 71.66], ["M6", 47.388, 63.02], ["M6", 47.388, 54.38], ["M6", 47.388, 45.74], ["M6", 47.388, 37.1], ["M6", 47.388, 28.46], ["M6", 47.388, 19.82], ["M6", 47.388, 11.18], ["M6", 47.388, 2.54], ["M6", 60.06, 123.5], ["M6", 60.06, 114.86], ["M6", 60.06, 106.22], ["M6", 60.06, 97.58], ["M6", 60.06, 88.94], ["M6", 60.06, 80.3], ["M6", 60.06, 71.66], ["M6", 60.06, 63.02], ["M6", 60.06, 54.38], ["M6", 60.06, 45.74], ["M6", 60.06, 37.1], ["M6", 60.06, 28.46], ["M6", 60.06, 19.82], ["M6", 60.06, 11.18], ["M6", 60.06, 2.54], ["M6", 72.732, 123.5], ["M6", 72.732, 114.86], ["M6", 72.732, 106.22], ["M6", 72.732, 97.58], ["M6", 72.732, 88.94], ["M6", 72.732, 80.3], ["M6", 72.732, 71.66], ["M6", 72.732, 63.02], ["M6", 72.732, 54.38], ["M6", 72.732, 45.74], ["M6", 72.732, 37.1], ["M6", 72.732, 28.46], ["M6", 72.732, 19.82], ["M6", 72.732, 11.18], ["M6", 72.732, 2.54], ["M6", 85.404, 123.5], ["M6", 85.404, 114.86], ["M6", 85.404, 106.22], ["M6", 85.404, 97.58], ["M6", 85.404, 88.94], ["M6", 85.404, 80.3], ["M6", 85.404, 71.66], ["M6", 85.404, 63.02], ["M6", 85.404, 54.38], ["M6", 85.404, 45.74], ["M6", 85.404, 37.1], ["M6", 85.404, 28.46], ["M6", 85.404, 19.82], ["M6", 85.404, 11.18], ["M6", 85.404, 2.54], ["M6", 98.076, 123.5], ["M6", 98.076, 114.86], ["M6", 98.076, 106.22], ["M6", 98.076, 97.58], ["M6", 98.076, 88.94], ["M6", 98.076, 80.3], ["M6", 98.076, 71.66], ["M6", 98.076, 63.02], ["M6", 98.076, 54.38], ["M6", 98.076, 45.74], ["M6", 98.076, 37.1], ["M6", 98.076, 28.46], ["M6", 98.076, 19.82], ["M6", 98.076, 11.18], ["M6", 98.076, 2.54]]
