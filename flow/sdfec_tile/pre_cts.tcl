# Clock wires are estimated on M5, which the tree's trunks use, not the platform's 51 ohm/um.
# With the stock value the tree was 30 ps deeper and its hold misses twice as large.
set_wire_rc -clock -layer M5
