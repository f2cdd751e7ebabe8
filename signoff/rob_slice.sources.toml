[power]
sources.VDD = [["M6", 2.844, 127.82], ["M6", 2.844, 119.18], ["M6", 2.844, 110.54], ["M6", 2.844, 101.9], ["M6", 2.844, 93.26], ["M6", 2.844, 84.62], ["M6", 2.844, 75.98], ["M6", 2.844, 67.34], ["M6", 2.844, 58.7], ["M6", 2.844, 50.06], ["M6", 2.844, 41.42], ["M6", 2.844, 32.78], ["M6", 2.844, 24.14], ["M6", 2.844, 15.5], ["M6", 2.844, 6.86], ["M6", 15.516, 127.82], ["M6", 15.516, 119.18], ["M6", 15.516, 110.54], ["M6", 15.516, 101.9], ["M6", 15.516, 93.26], ["M6", 15.516, 84.62], ["M6", 15.516, 75.98], ["M6", 15.516, 67.34], ["M6", 15.516, 58.7], ["M6", 15.516, 50.06], ["M6", 15.516, 41.42], ["M6", 15.516, 32.78], ["M6", 15.516, 24.14], ["M6", 15.516, 15.5], ["M6", 15.516, 6.86], ["M6", 28.188, 127.82], ["M6", 28.188, 119.18], ["M6", 28.188, 110.54], ["M6", 28.188, 101.9], ["M6", 28.188, 93.26], ["M6", 28.188, 84.62], ["M6", 28.188, 75.98], ["M6", 28.188, 67.34], ["M6", 28.188, 58.7], ["M6", 28.188, 50.06], ["M6", 28.188, 41.42], ["M6", 28.188, 32.78], ["M6", 28.188, 24.14], ["M6", 28.188, 15.5], ["M6", 28.188, 6.86], ["M6", 40.86, 127.82], ["M6", 40.86, 119.18], ["M6", 40.86, 110.54], ["M6", 40.86, 101.9], ["M6", 40.86, 93.26], ["M6", 40.86, 84.62], ["M6", 40.86, 75.98], ["M6", 40.86, 67.34], ["M6", 40.86, 58.7], ["M6", 40.86, 50.06], ["M6", 40.86, 41.42], ["M6", 40.86, 32.78], ["M6", 40.86, 24.14], ["M6", 40.86, 15.5], ["M6", 40.86, 6.86], ["M6", 53.532, 127.82], ["M6", 53.532, 119.18], ["M6", 53.532, 110.54], ["M6", 53.532, 101.9], ["M6", 53.532, 93.26], ["M6", 53.532, 84.62], ["M6", 53.532, 75.98], ["M6", 53.532, 67.34], ["M6", 53.532, 58.7], ["M6", 53.532, 50.06], ["M6", 53.532, 41.42], ["M6", 53.532, 32.78], ["M6", 53.532, 24.14], ["M6", 53.532, 15.5], ["M6", 53.532, 6.86], ["M6", 66.204, 127.82], ["M6", 66.204, 119.18], ["M6", 66.204, 110.54], ["M6", 66.204, 101.9], ["M6", 66.204, 93.26], ["M6", 66.204, 84.62], ["M6", 66.204, 75.98], ["M6", 66.204, 67.34], ["M6", 66.204, 58.7], ["M6", 66.204, 50.06], ["M6", 66.204, 41.42], ["M6", 66.204, 32.78], ["M6", 66.204, 24.14], ["M6", 66.204, 15.5], ["M6", 66.204, 6.86], ["M6", 78.876, 127.82], ["M6", 78.876, 119.18], ["M6", 78.876, 110.54], ["M6", 78.876, 101.9], ["M6", 78.876, 93.26], ["M6", 78.876, 84.62], ["M6", 78.876, 75.98], ["M6", 78.876, 67.34], ["M6", 78.876, 58.7], ["M6", 78.876, 50.06], ["M6", 78.876, 41.42], ["M6", 78.876, 32.78], ["M6", 78.876, 24.14], ["M6", 78.876, 15.5], ["M6", 78.876, 6.86], ["M6", 91.548, 127.82], ["M6", 91.548, 119.18], ["M6", 91.548, 110.54], ["M6", 91.548, 101.9], ["M6", 91.548, 93.26], ["M6", 91.548, 84.62], ["M6", 91.548, 75.98], ["M6", 91.548, 67.34], ["M6", 91.548, 58.7], ["M6", 91.548, 50.06], ["M6", 91.548, 41.42], ["M6", 91.548, 32.78], ["M6", 91.548, 24.14], ["M6", 91.548, 15.5], ["M6", 91.548, 6.86], ["M6", 104.22, 127.82], ["M6", 104.22, 119.18], ["M6", 104.22, 110.54], ["M6", 104.22, 101.9], ["M6", 104.22, 93.26], ["M6", 104.22, 84.62], ["M6", 104.22, 75.98], ["M6", 104.22, 67.34], ["M6", 104.22, 58.7], ["M6", 104.22, 50.06], ["M6", 104.22, 41.42], ["M6", 104.22, 32.78], ["M6", 104.22, 24.14], ["M6", 104.22, 15.5], ["M6", 104.22, 6.86]]
sources.VSS = [["M6", 3.804, 123.5], ["M6", 3.804, 114.86], ["M6", 3.804, 106.22], ["M6", 3.804, 97.58], ["M6", 3.804, 88.94], ["M6", 3.804, 80.3], ["M6", 3.804, 71.66], ["M6", 3.804, 63.02], ["M6", 3.804, 54.38], ["M6", 3.804, 45.74], ["M6", 3.804, 37.1], ["M6", 3.804, 28.46], ["M6", 3.804, 19.82], ["M6", 3.804, 11.18], ["M6", 3.804, 2.54], ["M6", 16.476, 123.5], ["M6", 16.476, 114.86], ["M6", 16.476, 106.22], ["M6", 16.476, 97.58], ["M6", 16.476, 88.94], ["M6", 16.476, 80.3], ["M6", 16.476, 71.66], ["M6", 16.476, 63.02], ["M6", 16.476, 54.38], ["M6", 16.476, 45.74], ["M6", 16.476, 37.1], ["M6", 16.476, 28.46], ["M6", 16.476, 19.82], ["M6", 16.476, 11.18], ["M6", 16.476, 2.54], ["M6", 29.148, 123.5], ["M6", 29.148, 114.86], ["M6", 29.148, 106.22], ["M6", 29.148, 97.58], ["M6", 29.148, 88.94], ["M6", 29.148, 80.3], ["M6", 29.148, 71.66], ["M6", 29.148, 63.02], ["M6", 29.148, 54.38], ["M6", 29.148, 45.74], ["M6", 29.148, 37.1], ["M6", 29.148, 28.46], ["M6", 29.148, 19.82], ["M6", 29.148, 11.18], ["M6", 29.148, 2.54], ["M6", 41.82, 123.5], ["M6", 41.82, 114.86], ["M6", 41.82, 106.22], ["M6", 41.82, 97.58], ["M6", 41.82, 88.94], ["M6", 41.82, 80.3], ["M6", 41.82, 71.66], ["M6", 41.82, 63.02], ["M6", 41.82, 54.38], ["M6", 41.82, 45.74], ["M6", 41.82, 37.1], ["M6", 41.82, 28.46], ["M6", 41.82, 19.82], ["M6", 41.82, 11.18], ["M6", 41.82, 2.54], ["M6", 54.492, 123.5], ["M6", 54.492, 114.86], ["M6", 54.492, 106.22], ["M6", 54.492, 97.58], ["M6", 54.492, 88.94], ["M6", 54.492, 80.3], ["M6", 54.492, 71.66], ["M6", 54.492, 63.02], ["M6", 54.492, 54.38], ["M6", 54.492, 45.74], ["M6", 54.492, 37.1], ["M6", 54.492, 28.46], ["M6", 54.492, 19.82], ["M6", 54.492, 11.18], ["M6", 54.492, 2.54], ["M6", 67.164, 123.5], ["M6", 67.164, 114.86], ["M6", 67.164, 106.22], ["M6", 67.164, 97.58], ["M6", 67.164, 88.94], ["M6", 67.164, 80.3], ["M6", 67.164, 71.66], ["M6", 67.164, 63.02], ["M6", 67.164, 54.38], ["M6", 67.164, 45.74], ["M6", 67.164, 37.1], ["M6", 67.164, 28.46], ["M6", 67.164, 19.82], ["M6", 67.164, 11.18], ["M6", 67.164, 2.54], ["M6", 79.836, 123.5], ["M6", 79.836, 114.86], ["M6", 79.836, 106.22], ["M6", 79.836, 97.58], ["M6", 79.836, 88.94], ["M6", 79.836, 80.3], ["M6", 79.836, 71.66], ["M6", 79.836, 63.02], ["M6", 79.836, 54.38], ["M6", 79.836, 45.74], ["M6", 79.836, 37.1], ["M6", 79.836, 28.46], ["M6", 79.836, 19.82], ["M6", 79.836, 11.18], ["M6", 79.836, 2.54], ["M6", 92.508, 123.5], ["M6", 92.508, 114.86], ["M6", 92.508, 106.22], ["M6", 92.508, 97.58], ["M6", 92.508, 88.94], ["M6", 92.508, 80.3], ["M6", 92.508, 71.66], ["M6", 92.508, 63.02], ["M6", 92.508, 54.38], ["M6", 92.508, 45.74], ["M6", 92.508, 37.1], ["M6", 92.508, 28.46], ["M6", 92.508, 19.82], ["M6", 92.508, 11.18], ["M6", 92.508, 2.54], ["M6", 105.18, 123.5], ["M6", 105.18, 114.86], ["M6", 105.18, 106.22], ["M6", 105.18, 97.58], ["M6", 105.18, 88.94], ["M6", 105.18, 80.3], ["M6", 105.18, 71.66], ["M6", 105.18, 63.02], ["M6", 105.18, 54.38], ["M6", 105.18, 45.74], ["M6", 105.18, 37.1], ["M6", 105.18, 28.46], ["M6", 105.18, 19.82], ["M6", 105.18, 11.18], ["M6", 105.18, 2.54]]
