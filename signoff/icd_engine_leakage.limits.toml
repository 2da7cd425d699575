# Simpsonite-ICD engine after its leakage recovery: the specification's limits, the same as the frozen design's
include = "signoff/icd_engine.limits.toml"
