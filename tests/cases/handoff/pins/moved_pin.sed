# pose_ready one placement step (0.216 um) in from the west edge
/^  PIN pose_ready$/,/^  END pose_ready$/s/RECT  0 /RECT  0.216 /
