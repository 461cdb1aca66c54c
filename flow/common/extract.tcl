# Extracted parasitics

# Extract with the platform's rules and write a copy for each corner
# The rules are nominal. The sign-off corners scale capacitance by 1.12 at the slow corner and by 0.88 at the
# fast one, so each corner's copy of the SPEF has its capacitance unit scaled alike. Extraction rewrites the
# routed wires, so a database that is to be routed again must not be extracted in the same session.
set extraction_scales {slow 1.12 fast 0.88}

proc write_extracted {path} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path
  set file [open $path]
  set text [read $file]
  close $file
  foreach {corner scale} $::extraction_scales {
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} {
      error "extract: no capacitance unit of 1 PF in $path"
    }
    set file [open [file rootname $path]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_extracted {path} {
  foreach {corner scale} $::extraction_scales {
    read_spef -corner $corner [file rootname $path]_$corner.spef
  }
}
