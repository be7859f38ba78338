# The first south pad's bond pad 5 um east of where the layout has it
s/^     - 360\.0, 105\.0$/     - 365.0, 105.0/
