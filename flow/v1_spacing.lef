  # V1 corner spacing of the kit (V1.S.2), which the platform LEF leaves out
  PROPERTY LEF58_CUTCLASS "
    CUTCLASS V1 WIDTH 0.018 ;
  " ;
  PROPERTY LEF58_SPACINGTABLE "
    SPACINGTABLE
      DEFAULT 0.018
      PRL 0.0
      CUTCLASS V1
        V1 0.023 0.018
    ;
  " ;
