# fault: routing layers M2-M7 reach above M6
set routing_layers M2-M7
