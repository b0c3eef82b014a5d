# Bench runs of the control repair on every configuration
