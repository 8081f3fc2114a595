# Extraction of the routed wires, with the kit's one set of rules. Its via resistances come from the rules
# file: setting the cut layers' resistance in the technology, as sign-off does, left the slice's SPEF
# unchanged byte for byte (run 56 against run 53).
proc extract_routed {platform} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
