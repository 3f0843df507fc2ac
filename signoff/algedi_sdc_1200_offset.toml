# algedi-sdc, 1.2 GHz grade, static IR drop with the chip's bumps moved against the block
# Everything but the feed points is the grade's configuration. The grade keeps the 1.1 GHz grade's grid
# and bumps, so its points are the same. Copies that step by 300.096 um move the
# bumps 0.096 um a copy, so a row of 24 copies moves them 2.208 um. Each rail is fed where its bumps
# land at its worse direction of that offset: a VDD pad has a cut strap at its west edge, which a bump
# moved east leaves, and a VSS pad has one at its east edge. The points are written by
#   python3 scripts/check_bump_offset.py build/grade_1200/final/algedi_sdc.def --sources VDD=2.208 --sources VSS=-2.208
# and lie a strap's width apart along each pin that the moved bump covers.
include = ["signoff/algedi_sdc_1200.toml"]

[power]
sources.VDD = [
    ["M9", 10.814, 4.86], ["M9", 10.814, 6.46], ["M9", 10.814, 8.06], ["M9", 10.814, 9.66], ["M9", 10.814, 11.26], ["M9", 10.814, 12.86], ["M9", 10.814, 14.46], ["M9", 10.814, 16.06], ["M9", 10.814, 17.66], ["M9", 10.814, 18.06], ["M9", 17.064, 4.86], ["M9", 17.064, 6.46], ["M9", 17.064, 8.06], ["M9", 17.064, 9.66], ["M9", 17.064, 11.26], ["M9", 17.064, 12.86], ["M9", 17.064, 14.46], ["M9", 17.064, 16.06], ["M9", 17.064, 17.66], ["M9", 17.064, 18.06],  # column 0, row 0
    ["M9", 110.814, 4.86], ["M9", 110.814, 6.46], ["M9", 110.814, 8.06], ["M9", 110.814, 9.66], ["M9", 110.814, 11.26], ["M9", 110.814, 12.86], ["M9", 110.814, 14.46], ["M9", 110.814, 16.06], ["M9", 110.814, 17.66], ["M9", 110.814, 18.06], ["M9", 117.064, 4.86], ["M9", 117.064, 6.46], ["M9", 117.064, 8.06], ["M9", 117.064, 9.66], ["M9", 117.064, 11.26], ["M9", 117.064, 12.86], ["M9", 117.064, 14.46], ["M9", 117.064, 16.06], ["M9", 117.064, 17.66], ["M9", 117.064, 18.06],  # column 2, row 0
    ["M9", 210.814, 4.86], ["M9", 210.814, 6.46], ["M9", 210.814, 8.06], ["M9", 210.814, 9.66], ["M9", 210.814, 11.26], ["M9", 210.814, 12.86], ["M9", 210.814, 14.46], ["M9", 210.814, 16.06], ["M9", 210.814, 17.66], ["M9", 210.814, 18.06], ["M9", 217.064, 4.86], ["M9", 217.064, 6.46], ["M9", 217.064, 8.06], ["M9", 217.064, 9.66], ["M9", 217.064, 11.26], ["M9", 217.064, 12.86], ["M9", 217.064, 14.46], ["M9", 217.064, 16.06], ["M9", 217.064, 17.66], ["M9", 217.064, 18.06],  # column 4, row 0
    ["M9", 60.814, 53.66], ["M9", 60.814, 55.26], ["M9", 60.814, 56.86], ["M9", 60.814, 58.46], ["M9", 60.814, 60.06], ["M9", 60.814, 61.66], ["M9", 60.814, 63.26], ["M9", 60.814, 64.86], ["M9", 60.814, 66.46], ["M9", 60.814, 68.06], ["M9", 67.064, 53.66], ["M9", 67.064, 55.26], ["M9", 67.064, 56.86], ["M9", 67.064, 58.46], ["M9", 67.064, 60.06], ["M9", 67.064, 61.66], ["M9", 67.064, 63.26], ["M9", 67.064, 64.86], ["M9", 67.064, 66.46], ["M9", 67.064, 68.06],  # column 1, row 1
    ["M9", 160.814, 53.66], ["M9", 160.814, 55.26], ["M9", 160.814, 56.86], ["M9", 160.814, 58.46], ["M9", 160.814, 60.06], ["M9", 160.814, 61.66], ["M9", 160.814, 63.26], ["M9", 160.814, 64.86], ["M9", 160.814, 66.46], ["M9", 160.814, 68.06], ["M9", 167.064, 53.66], ["M9", 167.064, 55.26], ["M9", 167.064, 56.86], ["M9", 167.064, 58.46], ["M9", 167.064, 60.06], ["M9", 167.064, 61.66], ["M9", 167.064, 63.26], ["M9", 167.064, 64.86], ["M9", 167.064, 66.46], ["M9", 167.064, 68.06],  # column 3, row 1
    ["M9", 260.814, 53.66], ["M9", 260.814, 55.26], ["M9", 260.814, 56.86], ["M9", 260.814, 58.46], ["M9", 260.814, 60.06], ["M9", 260.814, 61.66], ["M9", 260.814, 63.26], ["M9", 260.814, 64.86], ["M9", 260.814, 66.46], ["M9", 260.814, 68.06], ["M9", 267.064, 53.66], ["M9", 267.064, 55.26], ["M9", 267.064, 56.86], ["M9", 267.064, 58.46], ["M9", 267.064, 60.06], ["M9", 267.064, 61.66], ["M9", 267.064, 63.26], ["M9", 267.064, 64.86], ["M9", 267.064, 66.46], ["M9", 267.064, 68.06],  # column 5, row 1
    ["M9", 10.814, 103.66], ["M9", 10.814, 105.26], ["M9", 10.814, 106.86], ["M9", 10.814, 108.46], ["M9", 10.814, 110.06], ["M9", 10.814, 111.66], ["M9", 10.814, 113.26], ["M9", 10.814, 114.86], ["M9", 10.814, 116.46], ["M9", 10.814, 118.06], ["M9", 17.064, 103.66], ["M9", 17.064, 105.26], ["M9", 17.064, 106.86], ["M9", 17.064, 108.46], ["M9", 17.064, 110.06], ["M9", 17.064, 111.66], ["M9", 17.064, 113.26], ["M9", 17.064, 114.86], ["M9", 17.064, 116.46], ["M9", 17.064, 118.06],  # column 0, row 2
    ["M9", 110.814, 103.66], ["M9", 110.814, 105.26], ["M9", 110.814, 106.86], ["M9", 110.814, 108.46], ["M9", 110.814, 110.06], ["M9", 110.814, 111.66], ["M9", 110.814, 113.26], ["M9", 110.814, 114.86], ["M9", 110.814, 116.46], ["M9", 110.814, 118.06], ["M9", 117.064, 103.66], ["M9", 117.064, 105.26], ["M9", 117.064, 106.86], ["M9", 117.064, 108.46], ["M9", 117.064, 110.06], ["M9", 117.064, 111.66], ["M9", 117.064, 113.26], ["M9", 117.064, 114.86], ["M9", 117.064, 116.46], ["M9", 117.064, 118.06],  # column 2, row 2
    ["M9", 210.814, 103.66], ["M9", 210.814, 105.26], ["M9", 210.814, 106.86], ["M9", 210.814, 108.46], ["M9", 210.814, 110.06], ["M9", 210.814, 111.66], ["M9", 210.814, 113.26], ["M9", 210.814, 114.86], ["M9", 210.814, 116.46], ["M9", 210.814, 118.06], ["M9", 217.064, 103.66], ["M9", 217.064, 105.26], ["M9", 217.064, 106.86], ["M9", 217.064, 108.46], ["M9", 217.064, 110.06], ["M9", 217.064, 111.66], ["M9", 217.064, 113.26], ["M9", 217.064, 114.86], ["M9", 217.064, 116.46], ["M9", 217.064, 118.06],  # column 4, row 2
    ["M9", 60.814, 153.66], ["M9", 60.814, 155.26], ["M9", 60.814, 156.86], ["M9", 60.814, 158.46], ["M9", 60.814, 160.06], ["M9", 60.814, 161.66], ["M9", 60.814, 163.26], ["M9", 60.814, 164.86], ["M9", 60.814, 166.46], ["M9", 60.814, 166.86], ["M9", 67.064, 153.66], ["M9", 67.064, 155.26], ["M9", 67.064, 156.86], ["M9", 67.064, 158.46], ["M9", 67.064, 160.06], ["M9", 67.064, 161.66], ["M9", 67.064, 163.26], ["M9", 67.064, 164.86], ["M9", 67.064, 166.46], ["M9", 67.064, 166.86],  # column 1, row 3
    ["M9", 160.814, 153.66], ["M9", 160.814, 155.26], ["M9", 160.814, 156.86], ["M9", 160.814, 158.46], ["M9", 160.814, 160.06], ["M9", 160.814, 161.66], ["M9", 160.814, 163.26], ["M9", 160.814, 164.86], ["M9", 160.814, 166.46], ["M9", 160.814, 166.86], ["M9", 167.064, 153.66], ["M9", 167.064, 155.26], ["M9", 167.064, 156.86], ["M9", 167.064, 158.46], ["M9", 167.064, 160.06], ["M9", 167.064, 161.66], ["M9", 167.064, 163.26], ["M9", 167.064, 164.86], ["M9", 167.064, 166.46], ["M9", 167.064, 166.86],  # column 3, row 3
    ["M9", 260.814, 153.66], ["M9", 260.814, 155.26], ["M9", 260.814, 156.86], ["M9", 260.814, 158.46], ["M9", 260.814, 160.06], ["M9", 260.814, 161.66], ["M9", 260.814, 163.26], ["M9", 260.814, 164.86], ["M9", 260.814, 166.46], ["M9", 260.814, 166.86], ["M9", 267.064, 153.66], ["M9", 267.064, 155.26], ["M9", 267.064, 156.86], ["M9", 267.064, 158.46], ["M9", 267.064, 160.06], ["M9", 267.064, 161.66], ["M9", 267.064, 163.26], ["M9", 267.064, 164.86], ["M9", 267.064, 166.46], ["M9", 267.064, 166.86],  # column 5, row 3
]
sources.VSS = [
    ["M9", 57.689, 10.26], ["M9", 57.689, 11.86], ["M9", 57.689, 13.46], ["M9", 57.689, 15.06], ["M9", 57.689, 16.66], ["M9", 57.689, 18.06], ["M9", 63.939, 10.26], ["M9", 63.939, 11.86], ["M9", 63.939, 13.46], ["M9", 63.939, 15.06], ["M9", 63.939, 16.66], ["M9", 63.939, 18.06],  # column 1, row 0
    ["M9", 157.689, 10.26], ["M9", 157.689, 11.86], ["M9", 157.689, 13.46], ["M9", 157.689, 15.06], ["M9", 157.689, 16.66], ["M9", 157.689, 18.06], ["M9", 163.939, 10.26], ["M9", 163.939, 11.86], ["M9", 163.939, 13.46], ["M9", 163.939, 15.06], ["M9", 163.939, 16.66], ["M9", 163.939, 18.06],  # column 3, row 0
    ["M9", 257.689, 10.26], ["M9", 257.689, 11.86], ["M9", 257.689, 13.46], ["M9", 257.689, 15.06], ["M9", 257.689, 16.66], ["M9", 257.689, 18.06], ["M9", 263.939, 10.26], ["M9", 263.939, 11.86], ["M9", 263.939, 13.46], ["M9", 263.939, 15.06], ["M9", 263.939, 16.66], ["M9", 263.939, 18.06],  # column 5, row 0
    ["M9", 7.689, 53.66], ["M9", 7.689, 55.26], ["M9", 7.689, 56.86], ["M9", 7.689, 58.46], ["M9", 7.689, 60.06], ["M9", 7.689, 61.66], ["M9", 7.689, 63.26], ["M9", 7.689, 64.86], ["M9", 7.689, 66.46], ["M9", 7.689, 68.06], ["M9", 13.939, 53.66], ["M9", 13.939, 55.26], ["M9", 13.939, 56.86], ["M9", 13.939, 58.46], ["M9", 13.939, 60.06], ["M9", 13.939, 61.66], ["M9", 13.939, 63.26], ["M9", 13.939, 64.86], ["M9", 13.939, 66.46], ["M9", 13.939, 68.06],  # column 0, row 1
    ["M9", 107.689, 53.66], ["M9", 107.689, 55.26], ["M9", 107.689, 56.86], ["M9", 107.689, 58.46], ["M9", 107.689, 60.06], ["M9", 107.689, 61.66], ["M9", 107.689, 63.26], ["M9", 107.689, 64.86], ["M9", 107.689, 66.46], ["M9", 107.689, 68.06], ["M9", 113.939, 53.66], ["M9", 113.939, 55.26], ["M9", 113.939, 56.86], ["M9", 113.939, 58.46], ["M9", 113.939, 60.06], ["M9", 113.939, 61.66], ["M9", 113.939, 63.26], ["M9", 113.939, 64.86], ["M9", 113.939, 66.46], ["M9", 113.939, 68.06],  # column 2, row 1
    ["M9", 207.689, 53.66], ["M9", 207.689, 55.26], ["M9", 207.689, 56.86], ["M9", 207.689, 58.46], ["M9", 207.689, 60.06], ["M9", 207.689, 61.66], ["M9", 207.689, 63.26], ["M9", 207.689, 64.86], ["M9", 207.689, 66.46], ["M9", 207.689, 68.06], ["M9", 213.939, 53.66], ["M9", 213.939, 55.26], ["M9", 213.939, 56.86], ["M9", 213.939, 58.46], ["M9", 213.939, 60.06], ["M9", 213.939, 61.66], ["M9", 213.939, 63.26], ["M9", 213.939, 64.86], ["M9", 213.939, 66.46], ["M9", 213.939, 68.06],  # column 4, row 1
    ["M9", 57.689, 103.66], ["M9", 57.689, 105.26], ["M9", 57.689, 106.86], ["M9", 57.689, 108.46], ["M9", 57.689, 110.06], ["M9", 57.689, 111.66], ["M9", 57.689, 113.26], ["M9", 57.689, 114.86], ["M9", 57.689, 116.46], ["M9", 57.689, 118.06], ["M9", 63.939, 103.66], ["M9", 63.939, 105.26], ["M9", 63.939, 106.86], ["M9", 63.939, 108.46], ["M9", 63.939, 110.06], ["M9", 63.939, 111.66], ["M9", 63.939, 113.26], ["M9", 63.939, 114.86], ["M9", 63.939, 116.46], ["M9", 63.939, 118.06],  # column 1, row 2
    ["M9", 157.689, 103.66], ["M9", 157.689, 105.26], ["M9", 157.689, 106.86], ["M9", 157.689, 108.46], ["M9", 157.689, 110.06], ["M9", 157.689, 111.66], ["M9", 157.689, 113.26], ["M9", 157.689, 114.86], ["M9", 157.689, 116.46], ["M9", 157.689, 118.06], ["M9", 163.939, 103.66], ["M9", 163.939, 105.26], ["M9", 163.939, 106.86], ["M9", 163.939, 108.46], ["M9", 163.939, 110.06], ["M9", 163.939, 111.66], ["M9", 163.939, 113.26], ["M9", 163.939, 114.86], ["M9", 163.939, 116.46], ["M9", 163.939, 118.06],  # column 3, row 2
    ["M9", 257.689, 103.66], ["M9", 257.689, 105.26], ["M9", 257.689, 106.86], ["M9", 257.689, 108.46], ["M9", 257.689, 110.06], ["M9", 257.689, 111.66], ["M9", 257.689, 113.26], ["M9", 257.689, 114.86], ["M9", 257.689, 116.46], ["M9", 257.689, 118.06], ["M9", 263.939, 103.66], ["M9", 263.939, 105.26], ["M9", 263.939, 106.86], ["M9", 263.939, 108.46], ["M9", 263.939, 110.06], ["M9", 263.939, 111.66], ["M9", 263.939, 113.26], ["M9", 263.939, 114.86], ["M9", 263.939, 116.46], ["M9", 263.939, 118.06],  # column 5, row 2
    ["M9", 7.689, 153.66], ["M9", 7.689, 155.26], ["M9", 7.689, 156.86], ["M9", 7.689, 158.46], ["M9", 7.689, 160.06], ["M9", 7.689, 161.46], ["M9", 13.939, 153.66], ["M9", 13.939, 155.26], ["M9", 13.939, 156.86], ["M9", 13.939, 158.46], ["M9", 13.939, 160.06], ["M9", 13.939, 161.46],  # column 0, row 3
    ["M9", 107.689, 153.66], ["M9", 107.689, 155.26], ["M9", 107.689, 156.86], ["M9", 107.689, 158.46], ["M9", 107.689, 160.06], ["M9", 107.689, 161.46], ["M9", 113.939, 153.66], ["M9", 113.939, 155.26], ["M9", 113.939, 156.86], ["M9", 113.939, 158.46], ["M9", 113.939, 160.06], ["M9", 113.939, 161.46],  # column 2, row 3
    ["M9", 207.689, 153.66], ["M9", 207.689, 155.26], ["M9", 207.689, 156.86], ["M9", 207.689, 158.46], ["M9", 207.689, 160.06], ["M9", 207.689, 161.46], ["M9", 213.939, 153.66], ["M9", 213.939, 155.26], ["M9", 213.939, 156.86], ["M9", 213.939, 158.46], ["M9", 213.939, 160.06], ["M9", 213.939, 161.46],  # column 4, row 3
]
