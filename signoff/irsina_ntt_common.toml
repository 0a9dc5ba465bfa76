# ---------------------------------------------------------------
# irsina_ntt_common.toml : settings shared by every revision
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rand_data[197]", "rand_data[198]", "rand_data[199]", "rand_data[200]", "rand_data[201]", "rand_data[202]", "rand_data[203]", "rand_data[204]", "rand_data[205]", "rand_data[206]", "rand_data[207]", "rand_data[208]", "rand_data[209]", "rand_data[210]", "rand_data[211]", "rand_data[212]", "rand_data[213]", "rand_data[214]", "rand_data[215]", "rand_data[216]", "rand_data[217]", "rand_data[218]", "rand_data[219]", "rand_data[220]", "rand_data[221]", "rand_data[222]", "rand_data[223]", "rand_data[224]", "rand_data[225]", "rand_data[226]", "rand_data[227]", "rand_data[228]", "rand_data[229]", "rand_data[230]", "rand_data[231]", "rand_data[232]", "rand_data[233]", "rand_data[234]", "rand_data[235]", "rand_data[236]", "rand_data[237]", "rand_data[238]", "rand_data[239]", "rand_data[240]", "rand_data[241]", "rand_data[242]", "rand_data[243]", "rand_data[244]", "rand_data[245]", "rand_data[246]", "rand_data[247]", "rand_data[248]", "rand_data[249]", "rand_data[250]", "rand_data[251]", "rand_data[252]", "rand_data[253]", "rand_data[254]", "rand_data[255]"]
reason = "a transform group uses randomness bits 196:0 and a store step bits 195:0; the interface leaves bits 255:197 unused"

# ---------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_controller.u_command_request.request", "u_controller.u_command_request.request_tag", "u_controller.u_command_request.request_opcode", "u_controller.u_command_request.request_slot", "u_controller.u_sequencer.acknowledge", "u_controller.u_sequencer.acknowledge_tag", "u_controller.u_sequencer.queued", "u_controller.u_sequencer.running", "u_controller.u_status_hold.cycles_toggle", "u_controller.u_status_hold.cycles_held"]
reason = "handshake request, acknowledge, tags, the command word (set a ring cycle before the request and held until the acknowledge), the command count, the cycle-count toggle and each bit of the held cycle count (copied only while the toggle is steady) pass a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "in test mode the reset synchronizers are bypassed; the tester changes the resets only with test_mode, with the clocks stopped, and holds them released through shift and capture"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
reason = "ring reset, asserted asynchronously and released through the ring's reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "core reset into the core's reset synchronizer, and into the ring-domain abort flag, whose two-flop reset synchronizer is followed by two plain ring flops"

# ---------------------------------------------------------------
# Timing
# ---------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; they are held to the constraints' 0.75 ns"
