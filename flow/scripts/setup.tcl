source flow/scripts/settings.tcl

# CORNERS
# Setup is repaired at ss, hold at all three. The SRAM has only a typical view, read at every corner.
# The kit's Liberty puts timing groups on outputs and differs in arcs between corners, so those warnings
# are muted.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners ss tt ff
set corner_tags {ss SS tt TT ff FF}
foreach {corner tag} $corner_tags {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}
