proc hook_tracks {} {
  align_tracks
}
