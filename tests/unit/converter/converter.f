rtl/clock_gate.v
rtl/dom_and.v
rtl/dom_and_first.v
rtl/dom_lane.v
rtl/dom_converter.v
