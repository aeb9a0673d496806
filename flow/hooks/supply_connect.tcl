# Supply connections

# Join the supply pins of cells added by this stage
global_connect
