proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[/.\])${name}(\[/.\]|\$)" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 120 "No macro instance named $name."
}
