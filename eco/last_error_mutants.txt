# ============================================================================
# last_error_mutants.txt  Mutants of the LAST_ERROR logic
# ============================================================================
# Each line is NAME BITS TEXT => MUTATED. TEXT must lie in exactly one line
# that eco/last_error_rtl.patch adds to rtl/l1p_registers.sv, once. BITS is
# a range such as 0-6, and {bit} then takes each of its values, or - for a
# single mutant.

# Address
address_{bit}_inverted        0-9   = 10'h00C; => = 10'h00C ^ 10'(1 << {bit});

# Register outputs at the read mux
cause_{bit}_stuck_0           0-6   = last_error_cause; => = last_error_cause & ~7'(1 << {bit});
cause_{bit}_stuck_1           0-6   = last_error_cause; => = last_error_cause | 7'(1 << {bit});
cause_{bit}_inverted          0-6   = last_error_cause; => = last_error_cause ^ 7'(1 << {bit});
frame_{bit}_stuck_0           0-15  = last_error_frame; => = last_error_frame & ~16'(1 << {bit});
frame_{bit}_stuck_1           0-15  = last_error_frame; => = last_error_frame | 16'(1 << {bit});
frame_{bit}_inverted          0-15  = last_error_frame; => = last_error_frame ^ 16'(1 << {bit});

# Reset
reset_inverted                -     if (!rst_n) begin => if (rst_n) begin
reset_stuck_0                 -     if (!rst_n) begin => if (1'b0) begin
reset_stuck_1                 -     if (!rst_n) begin => if (1'b1) begin
cause_lost_reset              -     last_error_cause <= '0; =>
frame_lost_reset              -     last_error_frame <= '0; =>
cause_reset_{bit}_stuck_1     0-6   last_error_cause <= '0; => last_error_cause <= 7'(1 << {bit});
frame_reset_{bit}_stuck_1     0-15  last_error_frame <= '0; => last_error_frame <= 16'(1 << {bit});

# Load enable
load_inverted                 -     if (event_frame_bad) begin => if (!event_frame_bad) begin
load_stuck_0                  -     if (event_frame_bad) begin => if (1'b0) begin
load_stuck_1                  -     if (event_frame_bad) begin => if (1'b1) begin

# ERROR_CAUSE into the register
error_cause_{bit}_stuck_0     0-6   <= error_cause; => <= error_cause & ~7'(1 << {bit});
error_cause_{bit}_stuck_1     0-6   <= error_cause; => <= error_cause | 7'(1 << {bit});
error_cause_{bit}_inverted    0-6   <= error_cause; => <= error_cause ^ 7'(1 << {bit});

# Frame number adder
sum_{bit}_stuck_0             0-15  <= frame_counter[15:0] + 16'(count_frame); => <= (frame_counter[15:0] + 16'(count_frame)) & ~16'(1 << {bit});
sum_{bit}_stuck_1             0-15  <= frame_counter[15:0] + 16'(count_frame); => <= (frame_counter[15:0] + 16'(count_frame)) | 16'(1 << {bit});
sum_{bit}_inverted            0-15  <= frame_counter[15:0] + 16'(count_frame); => <= (frame_counter[15:0] + 16'(count_frame)) ^ 16'(1 << {bit});
count_{bit}_stuck_0           0-15  frame_counter[15:0] + => (frame_counter[15:0] & ~16'(1 << {bit})) +
count_{bit}_stuck_1           0-15  frame_counter[15:0] + => (frame_counter[15:0] | 16'(1 << {bit})) +
count_{bit}_inverted          0-15  frame_counter[15:0] + => (frame_counter[15:0] ^ 16'(1 << {bit})) +
in_flight_stuck_0             -     16'(count_frame) => 16'(1'b0)
in_flight_stuck_1             -     16'(count_frame) => 16'(1'b1)
in_flight_inverted            -     16'(count_frame) => 16'(!count_frame)
