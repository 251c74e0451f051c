# Write queues of the revision-B lane: no_queue_overflow of the level port and of both value ports,
# on the lane as patched, with every input free and the page geometry of each column cut loose

[tasks]
level
value

[options]
mode prove
level: depth 16

[engines]
level: smtbmc z3
value: abc pdr

[script]
read_slang --top ncs_lane ncs_pkg.sv ncs_lane_formal_models.sv ncs_lane.sv ncs_lane_column.sv ncs_lane_reader.sv ncs_lane_write_port.sv ncs_lane_level_bound.sv
hierarchy -top ncs_lane
proc
flatten
# The lane starts in reset
setattr -set init 1'1 w:reset

# Page geometry and banks, free in every cycle: any entry may complete a value word, start, grow or
# extend a level slot, start a level word or close its page, in any column, as far as the column's
# job logic lets that entry. The real columns do a subset of this.
cutpoint w:g_column*.u_column.value_offset_q w:g_column*.u_column.value_count w:g_column*.u_column.value_words
cutpoint w:g_column*.u_column.level_offset_q w:g_column*.u_column.level_words w:g_column*.u_column.kind_position_q
cutpoint w:g_column*.u_column.run_slot_q w:g_column*.u_column.run_extendable w:g_column*.u_column.run_rep w:g_column*.u_column.run_def
cutpoint w:g_column*.u_column.entries w:g_column*.u_column.busy w:g_column*.u_column.bank_q w:g_column*.u_column.level_bits

# Only the checks of this task stay
select -set checks t:$check t:$assert %u
level: select -set kept n:u_level_port.no_queue_overflow n:u_level_bound.level_jobs_bounded %u
value: select -set kept n:g_value_port*.no_queue_overflow
chformal -remove @checks @kept %d

# Ports become plain wires, so that only the cone of the kept checks is left
delete -output
opt_clean
select -list t:$check t:$assert %u

[files]
ncs_pkg.sv
ncs_lane_formal_models.sv
ncs_lane.sv
ncs_lane_column.sv
ncs_lane_reader.sv
ncs_lane_write_port.sv
ncs_lane_level_bound.sv
