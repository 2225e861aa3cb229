# Kit cells of the clock wrappers stay as instantiated
# The generated clocks are declared on the divider buffers, and the clock
# muxes must not be restructured, so the resizer may not remove or swap them.
set kept 0
foreach pattern $::env(KEEP_CELLS) {
  foreach cell [get_cells -quiet $pattern] {
    set_dont_touch $cell
    incr kept
  }
}
utl::info FLW 30 "$kept clock wrapper cells kept"
