# Extraction of the routed wires

# The kit's technology LEF gives its cut layers no resistance, so every via would be extracted as a short.
# Each cut layer gets the kit's correlation value, the one that the placement estimates use.
proc extract_routed {platform} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "extraction: no cut layer $layer"
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
