# CLOCK GATES IN SHIFT MODE
# With scan enable held at 1, the kit's Liberty of the integrated clock gates
# passes no rising clock edge (scripts/icg_liberty.py says why). Where
# MFC_VIEW_LIBERTY_FOLDER names a folder of copies written by that script,
# each Liberty file read later is taken from there if a copy of that name is
# there.
if {[info exists ::env(MFC_VIEW_LIBERTY_FOLDER)] && [info commands stock_read_liberty] eq ""} {
  rename read_liberty stock_read_liberty
  proc read_liberty {args} {
    set file [lindex $args end]
    set copy [file join $::env(MFC_VIEW_LIBERTY_FOLDER) [file tail $file]]
    if {[file exists $copy]} {
      set args [lreplace $args end end $copy]
    }
    uplevel 1 [list stock_read_liberty {*}$args]
  }
}
