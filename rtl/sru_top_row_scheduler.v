module sru_top_row_scheduler #(
  parameter NUM_MODULES = 8
) (
  input  wire                      clk,
  input  wire                      reset_n,
  input  wire [2:0]                fabric_valid,
  input  wire                      ready,
  input  wire                      ready_next,
  input  wire [7:0]                next_mask,
  input  wire [7:0]                marker_own,
  input  wire [15:0]               marker_seq,
  input  wire                      marker_aligned,
  output reg  [3*NUM_MODULES-1:0]  target,
  output reg  [NUM_MODULES-1:0]    row_start,
  output reg  [2*NUM_MODULES-1:0]  row_kind,
  output reg  [8*NUM_MODULES-1:0]  row_mask,
  output reg  [8*NUM_MODULES-1:0]  row_own,
  output reg  [16*NUM_MODULES-1:0] row_seq,
  output reg  [NUM_MODULES-1:0]    row_aligned,
  output wire [7:0]                mask_in_use,
  output reg                       sample_command,
  output reg                       marker_command,
  output reg  [1:0]                credit
);

  `include "sru_params.vh"

  // Rows between the next command and the newest row: all but the newest are
  // full, so the credit pool bounds them. The table and the slot serial
  // numbers cover that window with room to spare.
  localparam ROW_WINDOW = CREDIT_POOL / MIN_ACTIVE + 6;
  localparam TABLE_BITS = (ROW_WINDOW < 16) ? 4 : ((ROW_WINDOW < 32) ? 5 : 6);
  localparam TABLE_ROWS = 1 << TABLE_BITS;
  localparam SERIAL_BITS = TABLE_BITS + 1;
  localparam INDEX_BITS = 11;
  localparam SERIAL_LSB = INDEX_BITS;
  localparam OFFSET_LSB = INDEX_BITS + SERIAL_BITS;
  localparam BEYOND_BIT = INDEX_BITS + SERIAL_BITS + 3;
  localparam SLOT_BITS = INDEX_BITS + SERIAL_BITS + 4;
  localparam [INDEX_BITS-1:0] MARKER_INDEX = ROWS_PER_PERIOD;
  localparam [INDEX_BITS-1:0] LAST_ROW = ROWS_PER_PERIOD - 1;
  localparam [INDEX_BITS-1:0] SAMPLE_INDEX = MASK_SAMPLE_SLOT;
  localparam [8:0] MODULE_LIMIT = 9'd1 << NUM_MODULES;
  localparam [7:0] ALL_MODULES = MODULE_LIMIT[7:0] - 8'd1;
  localparam [7:0] POOL = CREDIT_POOL;
  localparam [3:0] MODULE_COUNT = NUM_MODULES[3:0];
  localparam [2:0] MODULE_WIDTH = (NUM_MODULES > 6) ? 3'd6 : NUM_MODULES[2:0];
  localparam QUIET_SLOTS = 64;
  localparam [6:0] QUIET_COMMANDS_WIDE = QUIET_SLOTS - 1;
  localparam [5:0] QUIET_COMMANDS = QUIET_COMMANDS_WIDE[5:0];

  // value plus increment, modulo the active count
  function [2:0] add_modulo;
    input [2:0] value;
    input [3:0] increment;
    input [3:0] modulus;
    reg   [4:0] sum;
    begin
      sum = {2'd0, value} + {1'b0, increment};
      if (sum >= {1'b0, modulus}) begin
        sum = sum - {1'b0, modulus};
      end
      add_modulo = sum[2:0];
    end
  endfunction

  // the slot after a slot, or the row after it when markers are skipped
  function [SLOT_BITS-1:0] following_slot;
    input [SLOT_BITS-1:0] slot;
    input                 skip_marker;
    input [2:0]           width_current;
    input [3:0]           count_current;
    input [2:0]           width_upcoming;
    input [3:0]           count_upcoming;
    reg   [INDEX_BITS-1:0]    index;
    reg   [SERIAL_BITS-1:0] serial;
    reg   [2:0]             offset;
    reg                     beyond;
    reg   [SERIAL_BITS-1:0] serial_after;
    reg   [2:0]             offset_after;
    begin
      index = slot[INDEX_BITS-1:0];
      serial = slot[SERIAL_LSB +: SERIAL_BITS];
      offset = slot[OFFSET_LSB +: 3];
      beyond = slot[BEYOND_BIT];
      serial_after = serial + 1'b1;
      if (beyond) begin
        offset_after = add_modulo(offset, {1'b0, width_upcoming}, count_upcoming);
      end else begin
        offset_after = add_modulo(offset, {1'b0, width_current}, count_current);
      end
      if (index == MARKER_INDEX) begin
        following_slot = {1'b1, 3'd0, serial_after, {INDEX_BITS{1'b0}}};
      end else if (index == LAST_ROW && skip_marker) begin
        serial_after = serial + {{(SERIAL_BITS-2){1'b0}}, 2'd2};
        following_slot = {1'b1, 3'd0, serial_after, {INDEX_BITS{1'b0}}};
      end else if (index == LAST_ROW) begin
        following_slot = {beyond, 3'd0, serial_after, MARKER_INDEX};
      end else begin
        following_slot = {beyond, offset_after, serial_after, index + 1'b1};
      end
    end
  endfunction

  // slot timing and the command side
  reg                      load_phase;
  reg                      quiet;
  reg  [5:0]               quiet_left;
  reg  [SLOT_BITS-1:0]     command_slot;
  wire [SLOT_BITS-1:0]     command_successor;
  wire [INDEX_BITS-1:0]    command_index;
  wire [SERIAL_BITS-1:0]   command_serial;
  wire [2:0]               command_offset;
  wire                     marker_load;
  reg  [2:0]               command_filled;
  reg  [2*NUM_MODULES-1:0] command_kind;
  reg  [2:0]               command_rank;
  reg  [2:0]               command_position;
  reg  [2:0]               table_filled [0:TABLE_ROWS-1];

  // masks of this period and of the next
  reg  [7:0]               current_mask;
  reg  [NUM_MODULES-1:0]   current_active;
  reg  [3*NUM_MODULES-1:0] current_rank;
  reg  [3:0]               current_count;
  reg  [2:0]               current_width;
  reg  [NUM_MODULES-1:0]   upcoming_active;
  reg  [3*NUM_MODULES-1:0] upcoming_rank;
  reg  [3:0]               upcoming_count;
  reg  [2:0]               upcoming_width;
  wire [NUM_MODULES-1:0]   next_active;
  wire [3*NUM_MODULES-1:0] next_rank;
  wire [3:0]               next_count;
  wire [2:0]               next_width;

  // newest row, earliest slot and the slot of the next new row
  reg  [SLOT_BITS-1:0]     earliest;
  wire [SERIAL_BITS-1:0]   earliest_serial;
  wire [SLOT_BITS-1:0]     earliest_after;
  wire [SLOT_BITS-1:0]     earliest_after_row;
  reg                      tail_valid;
  reg  [SLOT_BITS-1:0]     tail;
  reg  [2:0]               tail_filled;
  reg  [2:0]               tail_room;
  reg  [8:0]               tail_steps;
  reg                      tail_future;
  wire [SERIAL_BITS-1:0]   tail_serial;
  wire                     tail_beyond;
  wire [3:0]               tail_count;
  wire [SLOT_BITS-1:0]     tail_successor;
  wire                     tail_loaded;
  wire                     tail_future_after;
  reg  [2:0]               room;
  reg  [SLOT_BITS-1:0]     new_row;
  reg  [8:0]               new_row_steps;
  wire [2:0]               new_row_width;
  wire [3:0]               new_row_count;
  wire [SLOT_BITS-1:0]     new_row_successor;
  wire                     new_row_future_after;

  // flits of this cycle
  wire [2:0]               accepted;
  wire [1:0]               accepted_count;
  reg  [2:0]               ordinal_rank;
  reg                      ordinal_in_tail;
  reg                      ordinal_upcoming;
  reg  [1:0]               ordinal_step;
  integer                  ordinal;
  integer                  module_index;

  // candidates by the count of this cycle's flits
  reg  [2:0]               tail_plus [0:5];
  reg  [2:0]               new_row_plus [0:5];
  reg  [8:0]               tail_successor_steps;
  reg  [8:0]               new_row_successor_steps;
  reg  [8:0]               earliest_row_steps;
  reg  [2:0]               step_index;
  integer                  step;
  reg                      candidate_spill [0:3];
  reg  [2:0]               candidate_tail_take [0:3];
  reg  [2:0]               candidate_new_take [0:3];
  reg  [SLOT_BITS-1:0]     candidate_tail [0:3];
  reg                      candidate_valid [0:3];
  reg  [2:0]               candidate_filled [0:3];
  reg  [2:0]               candidate_room [0:3];
  reg  [8:0]               candidate_tail_steps [0:3];
  reg                      candidate_future [0:3];
  reg  [2:0]               candidate_open_room [0:3];
  reg  [SLOT_BITS-1:0]     candidate_new_row [0:3];
  reg  [8:0]               candidate_new_row_steps [0:3];
  integer                  choice;
  integer                  row_index;

  // credits
  reg  [2:0]               release_count;
  reg  [7:0]               held;
  wire [7:0]               held_after;
  reg  [7:0]               unreleased;
  wire [7:0]               unreleased_kept;
  wire [7:0]               unreleased_after;
  wire [7:0]               available;
  wire [1:0]               credit_next;
  wire [SERIAL_BITS-1:0]   window_lead;

  assign command_index = command_slot[INDEX_BITS-1:0];
  assign command_serial = command_slot[SERIAL_LSB +: SERIAL_BITS];
  assign command_offset = command_slot[OFFSET_LSB +: 3];
  assign tail_serial = tail[SERIAL_LSB +: SERIAL_BITS];
  assign tail_beyond = tail[BEYOND_BIT];
  assign earliest_serial = earliest[SERIAL_LSB +: SERIAL_BITS];

  // fabric flits of this cycle
  assign accepted = fabric_valid & {3{ready}};
  assign accepted_count = {1'b0, accepted[0]} + {1'b0, accepted[1]} + {1'b0, accepted[2]};

  // mask tables of this period and of the next
  sru_top_mask_ranks #(
    .NUM_MODULES (NUM_MODULES)
  ) u_next_ranks (
    .mask   (next_mask),
    .active (next_active),
    .rank   (next_rank),
    .count  (next_count),
    .width  (next_width)
  );

  // Commands are loaded at every second edge from the first edge after
  // reset. The partitions send slot 0 from their own reset state as an idle
  // row, and the commands of the next 63 slots are idle too, while the slot
  // count stays at the marker of period 0. Earlier markers then land on every
  // far module before that one.
  assign marker_load = load_phase && !quiet && (command_index == MARKER_INDEX);

  // open row and the slot of the next new row
  // A row takes a cycle's flits while its slot starts four or more edges
  // later. room is what the open row takes this cycle, and new_row is the
  // slot that a row opened this cycle gets. Both are registered a cycle ahead.
  assign tail_count = tail_beyond ? upcoming_count : current_count;
  assign new_row_width = new_row[BEYOND_BIT] ? upcoming_width : current_width;
  assign new_row_count = new_row[BEYOND_BIT] ? upcoming_count : current_count;
  assign command_successor = following_slot(command_slot, 1'b0, current_width, current_count, upcoming_width, upcoming_count);
  assign tail_successor = following_slot(tail, 1'b1, current_width, current_count, upcoming_width, upcoming_count);
  assign new_row_successor = following_slot(new_row, 1'b1, current_width, current_count, upcoming_width, upcoming_count);
  assign earliest_after = (load_phase || quiet) ? earliest : following_slot(earliest, 1'b0, current_width, current_count, upcoming_width, upcoming_count);
  assign earliest_after_row = (earliest_after[INDEX_BITS-1:0] == MARKER_INDEX) ? following_slot(earliest_after, 1'b1, current_width, current_count, upcoming_width, upcoming_count) : earliest_after;
  assign tail_loaded = load_phase && (tail_serial == command_serial);
  assign tail_future_after = tail_future && (load_phase || (tail_serial != earliest_serial));
  assign new_row_future_after = load_phase || (new_row[SERIAL_LSB +: SERIAL_BITS] != earliest_serial);

  // target module of each flit of this cycle, by its place among the valid slots
  // The ranks of the open row's next free positions and of the next row's
  // first positions are registered, so this is a select and a compare.
  always @* begin
    for (ordinal = 0; ordinal < 3; ordinal = ordinal + 1) begin
      ordinal_in_tail = ordinal[2:0] < room;
      ordinal_step = ordinal[1:0] - room[1:0];
      if (ordinal_in_tail) begin
        ordinal_rank = tail_steps[3*ordinal +: 3];
        ordinal_upcoming = tail_beyond;
      end else begin
        ordinal_rank = new_row_steps[3*ordinal_step +: 3];
        ordinal_upcoming = new_row[BEYOND_BIT];
      end
      for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin
        if (ordinal_upcoming) begin
          target[NUM_MODULES*ordinal+module_index] = upcoming_active[module_index] && (upcoming_rank[3*module_index +: 3] == ordinal_rank);
        end else begin
          target[NUM_MODULES*ordinal+module_index] = current_active[module_index] && (current_rank[3*module_index +: 3] == ordinal_rank);
        end
      end
    end
  end

  // ranks a few positions on from the open row's and the next rows' starts
  always @* begin
    for (step = 0; step < 6; step = step + 1) begin
      tail_plus[step] = add_modulo(tail_steps[2:0], step[3:0], tail_count);
      new_row_plus[step] = add_modulo(new_row[OFFSET_LSB +: 3], step[3:0], new_row_count);
    end
    for (step = 0; step < 3; step = step + 1) begin
      tail_successor_steps[3*step +: 3] = add_modulo(tail_successor[OFFSET_LSB +: 3], step[3:0], tail_successor[BEYOND_BIT] ? upcoming_count : current_count);
      new_row_successor_steps[3*step +: 3] = add_modulo(new_row_successor[OFFSET_LSB +: 3], step[3:0], new_row_successor[BEYOND_BIT] ? upcoming_count : current_count);
      earliest_row_steps[3*step +: 3] = add_modulo(earliest_after_row[OFFSET_LSB +: 3], step[3:0], earliest_after_row[BEYOND_BIT] ? upcoming_count : current_count);
    end
  end

  // One candidate for each count of flits this cycle, so that the fabric's
  // valids only pick one.
  always @* begin
    for (choice = 0; choice < 4; choice = choice + 1) begin
      candidate_spill[choice] = choice[2:0] > room;
      candidate_tail_take[choice] = candidate_spill[choice] ? room : choice[2:0];
      candidate_new_take[choice] = choice[2:0] - candidate_tail_take[choice];
      if (candidate_spill[choice]) begin
        candidate_tail[choice] = new_row;
        candidate_valid[choice] = 1'b1;
        candidate_filled[choice] = candidate_new_take[choice];
        candidate_room[choice] = new_row_width - candidate_new_take[choice];
        for (step = 0; step < 3; step = step + 1) begin
          step_index = candidate_new_take[choice] + step[2:0];
          candidate_tail_steps[choice][3*step +: 3] = new_row_plus[step_index];
        end
        candidate_future[choice] = new_row_future_after;
      end else begin
        candidate_tail[choice] = tail;
        candidate_valid[choice] = tail_valid && !tail_loaded;
        candidate_filled[choice] = tail_filled + choice[2:0];
        candidate_room[choice] = tail_room - choice[2:0];
        for (step = 0; step < 3; step = step + 1) begin
          step_index = choice[2:0] + step[2:0];
          candidate_tail_steps[choice][3*step +: 3] = tail_plus[step_index];
        end
        candidate_future[choice] = tail_future_after;
      end
      candidate_open_room[choice] = candidate_future[choice] ? candidate_room[choice] : 3'd0;
      if (!candidate_future[choice]) begin
        candidate_new_row[choice] = earliest_after_row;
        candidate_new_row_steps[choice] = earliest_row_steps;
      end else if (candidate_spill[choice]) begin
        candidate_new_row[choice] = new_row_successor;
        candidate_new_row_steps[choice] = new_row_successor_steps;
      end else begin
        candidate_new_row[choice] = tail_successor;
        candidate_new_row_steps[choice] = tail_successor_steps;
      end
    end
  end

  // row command of the next slot
  always @* begin
    command_filled = table_filled[command_serial[TABLE_BITS-1:0]];
    for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin
      command_rank = current_rank[3*module_index +: 3];
      if (command_rank >= command_offset) begin
        command_position = command_rank - command_offset;
      end else begin
        command_position = command_rank + current_count[2:0] - command_offset;
      end
      if (command_index == MARKER_INDEX) begin
        command_kind[2*module_index +: 2] = KIND_MARKER;
      end else if (current_active[module_index] && (command_position < command_filled)) begin
        command_kind[2*module_index +: 2] = KIND_DATA;
      end else begin
        command_kind[2*module_index +: 2] = KIND_IDLE;
      end
    end
  end

  // slot timing and command registers
  always @(posedge clk) begin
    if (!reset_n) begin
      load_phase <= 1'b1;
      command_slot <= {1'b0, 3'd0, {SERIAL_BITS{1'b0}}, MARKER_INDEX};
      row_start <= {NUM_MODULES{1'b0}};
      row_kind <= {NUM_MODULES{KIND_IDLE}};
      row_mask <= {NUM_MODULES{ALL_MODULES}};
      row_own <= {8*NUM_MODULES{1'b0}};
      row_seq <= {16*NUM_MODULES{1'b0}};
      row_aligned <= {NUM_MODULES{1'b0}};
      release_count <= 3'd0;
      sample_command <= 1'b0;
      marker_command <= 1'b0;
    end else begin
      load_phase <= !load_phase;
      if (load_phase && quiet) begin
        row_start <= {NUM_MODULES{1'b1}};
        row_kind <= {NUM_MODULES{KIND_IDLE}};
        release_count <= 3'd0;
      end else if (load_phase) begin
        command_slot <= command_successor;
        command_slot[BEYOND_BIT] <= 1'b0;
        row_start <= {NUM_MODULES{1'b1}};
        row_kind <= command_kind;
        if (marker_load) begin
          row_mask <= {NUM_MODULES{next_mask}};
          row_own <= {NUM_MODULES{marker_own}};
          row_seq <= {NUM_MODULES{marker_seq}};
          row_aligned <= {NUM_MODULES{marker_aligned}};
        end
        release_count <= marker_load ? 3'd0 : command_filled;
      end else begin
        row_start <= {NUM_MODULES{1'b0}};
        release_count <= 3'd0;
      end
      sample_command <= load_phase && (command_index == SAMPLE_INDEX);
      marker_command <= marker_load;
    end
  end

  // quiet slots after reset, counted in the cycles between loads
  always @(posedge clk) begin
    if (!reset_n) begin
      quiet <= 1'b1;
      quiet_left <= QUIET_COMMANDS;
    end else if (quiet && !load_phase) begin
      quiet_left <= quiet_left - 6'd1;
      quiet <= quiet_left != 6'd1;
    end
  end

  // masks in use, switched at the marker
  always @(posedge clk) begin
    if (!reset_n) begin
      current_mask <= ALL_MODULES;
      current_active <= {NUM_MODULES{1'b1}};
      current_count <= MODULE_COUNT;
      current_width <= MODULE_WIDTH;
      upcoming_active <= {NUM_MODULES{1'b1}};
      upcoming_count <= MODULE_COUNT;
      upcoming_width <= MODULE_WIDTH;
      for (module_index = 0; module_index < NUM_MODULES; module_index = module_index + 1) begin
        current_rank[3*module_index +: 3] <= module_index[2:0];
        upcoming_rank[3*module_index +: 3] <= module_index[2:0];
      end
    end else begin
      upcoming_active <= next_active;
      upcoming_rank <= next_rank;
      upcoming_count <= next_count;
      upcoming_width <= next_width;
      if (marker_load) begin
        current_mask <= next_mask;
        current_active <= upcoming_active;
        current_rank <= upcoming_rank;
        current_count <= upcoming_count;
        current_width <= upcoming_width;
      end
    end
  end

  assign mask_in_use = current_mask;

  // open row, earliest slot and the next new row
  always @(posedge clk) begin
    if (!reset_n) begin
      earliest <= {1'b1, 3'd0, {{(SERIAL_BITS-1){1'b0}}, 1'b1}, {INDEX_BITS{1'b0}}};
      tail_valid <= 1'b0;
      tail <= {SLOT_BITS{1'b0}};
      tail_filled <= 3'd0;
      tail_room <= 3'd0;
      tail_steps <= 9'd0;
      new_row_steps <= 9'd0;
      tail_future <= 1'b0;
      room <= 3'd0;
      new_row <= {1'b1, 3'd0, {{(SERIAL_BITS-1){1'b0}}, 1'b1}, {INDEX_BITS{1'b0}}};
    end else begin
      earliest <= earliest_after;
      earliest[BEYOND_BIT] <= earliest_after[BEYOND_BIT] && !marker_load;
      tail_valid <= candidate_valid[accepted_count];
      tail <= candidate_tail[accepted_count];
      tail[BEYOND_BIT] <= candidate_tail[accepted_count][BEYOND_BIT] && !marker_load;
      tail_filled <= candidate_filled[accepted_count];
      tail_room <= candidate_room[accepted_count];
      tail_steps <= candidate_tail_steps[accepted_count];
      new_row_steps <= candidate_new_row_steps[accepted_count];
      tail_future <= candidate_future[accepted_count];
      room <= candidate_open_room[accepted_count];
      new_row <= candidate_new_row[accepted_count];
      new_row[BEYOND_BIT] <= candidate_new_row[accepted_count][BEYOND_BIT] && !marker_load;
    end
  end

  // filled positions per slot, written as rows fill and cleared at the command
  always @(posedge clk) begin
    if (!reset_n) begin
      for (row_index = 0; row_index < TABLE_ROWS; row_index = row_index + 1) begin
        table_filled[row_index] <= 3'd0;
      end
    end else begin
      if (load_phase) begin
        table_filled[command_serial[TABLE_BITS-1:0]] <= 3'd0;
      end
      if (candidate_tail_take[accepted_count] != 3'd0) begin
        table_filled[tail_serial[TABLE_BITS-1:0]] <= tail_filled + candidate_tail_take[accepted_count];
      end
      if (candidate_new_take[accepted_count] != 3'd0) begin
        table_filled[new_row[SERIAL_LSB +: TABLE_BITS]] <= candidate_new_take[accepted_count];
      end
    end
  end

  // credit pool
  // held counts the fabric's credits and the flits not yet released. A row's
  // flits are released in the cycle after its command is loaded. The fabric
  // drops its credits while ready is low, so held falls back to the flits
  // not yet released.
  assign held_after = held + {6'd0, credit} - {5'd0, release_count};
  assign available = POOL - held_after;
  assign credit_next = !ready_next ? 2'd0 : ((available >= 8'd3) ? 2'd3 : available[1:0]);
  assign unreleased_kept = unreleased - {5'd0, release_count};
  assign unreleased_after = unreleased_kept + {6'd0, accepted_count};

  always @(posedge clk) begin
    if (!reset_n) begin
      held <= 8'd0;
      unreleased <= 8'd0;
      credit <= 2'd0;
    end else begin
      held <= ready_next ? held_after : unreleased_after;
      unreleased <= unreleased_after;
      credit <= credit_next;
    end
  end

  // the newest row stays inside the table
  assign window_lead = tail_serial - command_serial;

  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (reset_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled && tail_valid) begin
      assert (window_lead[SERIAL_BITS-1] == 1'b0);
    end
  end

endmodule
