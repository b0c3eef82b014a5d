# Routing tracks
# The platform's tracks miss the cells' grid. Tracks of 0.48 um in x and
# 0.42 um in y on Metal1 to Metal5 match the site and row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
