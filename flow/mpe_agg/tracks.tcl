source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 RESERVATION
# The partition routes on two M6 tracks of every three; the third (y = 0.144 + 0.192 k um) is left to the top.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.192
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192
