# Pollock-PFE sign-off configuration

include = "signoff/pollock_pfe.limits.toml"
design = "design.json"
patience = 3

# The flow variant under build/flow; another one is judged with -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/pollock_pfe/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/pollock_pfe/$variant/6_final.odb"
gds = "build/flow/results/asap7/pollock_pfe/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan added at layout

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains and the scan_out gates are stitched into the placed database, so the synthesized netlist has neither. With scan_en low every scan flop takes its functional input."

# Leave test_mode free, because the RTL has it too and only the excluded
# scan_out gates depend on it. The scan_en hold also hides its path into the
# OCC synchronizers from the crossing search, so that path has no entry here
# and the testbench's modes run covers it.

# Netlist structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A DLLx1 lockup latch holds the last rclk bit of a chain for half a cycle where the chain enters the pclk tree."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32 bits wide at byte addresses, and the interface ignores the two low address bits."

# Reset pins

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_lrst_sync.stages"]
modes = ["func"]
stages = 3
reason = "lrst_n is asynchronous and enters only its own three-flop synchronizer on lclk."

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_prst_sync.stages"]
modes = ["func"]
stages = 3
reason = "prst_n is asynchronous and enters only its own three-flop synchronizer on pclk."

[[crossing]]
scheme = "reset"
from = ["rrst_n"]
to = ["u_rrst_sync.stages"]
modes = ["func"]
stages = 3
reason = "rrst_n is asynchronous and enters only its own three-flop synchronizer on rclk."

[[crossing]]
scheme = "other"
from = ["lrst_n", "prst_n", "rrst_n"]
modes = ["shift", "capture"]
reason = "test_mode holds every synchronizer output deasserted, so the reset pins reach only the first stages, which scan loads and unloads like any other flop."

# Beat FIFO pointers and zeroing handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_beat_input.u_beat_fifo.write_gray"]
to = ["u_beat_input.u_beat_fifo.g_pointer_sync[*].u_write_sync.first_stage"]
reason = "Gray write pointer, one bit changes per lclk write."

[[crossing]]
scheme = "synchroniser"
from = ["u_beat_input.u_beat_fifo.read_gray"]
to = ["u_beat_input.u_beat_fifo.g_pointer_sync[*].u_read_sync.first_stage"]
reason = "Gray read pointer, one bit changes per pclk read. The netlist of the current RTL keeps the top Gray bit as a register of its own (run reset_r2); that of release 1.0 had merged it with the equal top binary bit, whose name this entry then listed."

[[crossing]]
scheme = "synchroniser"
from = ["u_beat_input.u_beat_fifo.zero_request"]
to = ["u_beat_input.u_beat_fifo.u_request_sync.first_stage"]
reason = "Zero request level, held until the acknowledge is seen."

[[crossing]]
scheme = "synchroniser"
from = ["u_beat_input.u_beat_fifo.zero_ack"]
to = ["u_beat_input.u_beat_fifo.u_ack_sync.first_stage"]
reason = "Zero acknowledge level, which follows the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_lrst_sync.stages[2]"]
to = ["u_beat_input.u_beat_fifo.u_lrst_sync.first_stage"]
reason = "The lclk reset state, a level that pclk samples only to decide a joint reset."

# Drop counter

[[crossing]]
scheme = "synchroniser"
from = ["u_beat_input.u_drop_counter.drop_gray", "u_beat_input.u_drop_counter.drop_binary[15]"]
to = ["u_beat_input.u_drop_counter.g_sync[*].u_sync.first_stage"]
reason = "Gray drop count, one step per lclk cycle at most. Synthesis merges the top Gray bit with the equal top binary bit."

# Register bridge handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
to = ["u_reg_bridge.u_request_sync.first_stage"]
reason = "Request level of the four-phase handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge"]
to = ["u_reg_bridge.u_acknowledge_sync.first_stage"]
reason = "Acknowledge level of the four-phase handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_reset"]
to = ["u_reg_bridge.u_core_reset_sync.first_stage"]
reason = "The registered pclk reset, a level that ends an access abandoned by a core reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.taken"]
to = ["u_reg_bridge.u_taken_sync.first_stage"]
reason = "Level that marks a request taken by the core, held until the request falls. It tells an access to finish from one to launch again when the core reset is seen."

# Qualified data

[[crossing]]
scheme = "qualified"
from = ["u_beat_input.u_beat_fifo.g_entry[*].entry_word"]
reason = "FIFO words are written before the Gray write pointer that covers them, and pclk reads an entry only while the synchronized pointer shows it full."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_address", "u_reg_bridge.hold_wdata"]
reason = "The holding register is loaded at launch and stays stable while the request is high, and pclk copies it only when it takes the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
reason = "Read data is held at pclk before the acknowledge rises, and rclk loads it only when the synchronized acknowledge finishes the access."

# Static test inputs

[[crossing]]
scheme = "static"
from = ["test_mode", "test_capture_sel"]
reason = "The tester sets test_mode for a whole test session and test_capture_sel for a whole pattern, and neither changes while a functional clock runs."

# Register port and scan outputs in capture

[[crossing]]
scheme = "other"
from = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["capture"]
reason = "In capture the rclk multiplexer passes tclk, which the tester holds low through the capture pulses, so the register port flops neither launch nor capture."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "The tester strobes scan_out only in the following shift, long after the capture pulse has settled the last flop of each chain."

# Power from the workload run

[power]
workload = "test=workload,seed=1"
mode = "func"
