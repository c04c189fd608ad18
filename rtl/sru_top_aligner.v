module sru_top_aligner #(
  parameter NUM_MODULES = 8
) (
  input  wire                     clk,
  input  wire                     reset_n,
  input  wire [NUM_MODULES-1:0]   detect,
  input  wire [8*NUM_MODULES-1:0] detect_mask,
  input  wire [NUM_MODULES-1:0]   beat1_valid,
  input  wire [16*NUM_MODULES-1:0] beat1_seq,
  input  wire [NUM_MODULES-1:0]   missed,
  input  wire [NUM_MODULES-1:0]   error,
  output reg  [NUM_MODULES-1:0]   run_distribution,
  output reg                      read_run,
  output wire                     read_marker_row,
  output wire                     read_second,
  output reg                      row_keep,
  output wire [7:0]               receive_mask,
  output wire                     aligned,
  output reg  [31:0]              realigns,
  output reg  [31:0]              lost_rows
);

  `include "sru_params.vh"

  localparam [1:0] WAITING = 2'd0;
  localparam [1:0] COLLECTING = 2'd1;
  localparam [1:0] RUNNING = 2'd2;
  localparam [1:0] PAUSED = 2'd3;
  localparam [11:0] LAST_BEAT = BEATS_PER_PERIOD - 1;
  localparam [6:0] WINDOW_END = ALIGN_WINDOW;
  localparam BUFFER_BEATS = 128;
  localparam START_LEAD = 3;

  // a partition's delay from a detect to its beat 1 fields
  localparam BEAT1_DELAY = 3;

  // A detect counts for the next marker only if it lands fewer than BUFFER_BEATS cycles
  // before the partitions read that marker's beat 0, START_LEAD cycles after the last beat.
  localparam [11:0] DETECT_OPEN = BEATS_PER_PERIOD - BUFFER_BEATS + START_LEAD;

  // the checks of the detects behind a start or join arrive up to this read beat
  localparam [11:0] CHECK_LAST = BEAT1_DELAY;

  reg  [1:0]                         state;
  reg  [NUM_MODULES-1:0]             run;
  reg  [NUM_MODULES-1:0]             seen;
  reg  [NUM_MODULES-1:0]             missed_seen;
  reg  [NUM_MODULES-1:0]             wanted;
  reg  [NUM_MODULES-1:0]             joining;
  reg  [NUM_MODULES-1:0]             pending_mask;
  reg                                pending_valid;
  reg  [6:0]                         window;
  reg  [11:0]                        read_beat;
  reg                                fresh;
  reg                                ever_aligned;
  reg                                lost_half;
  reg  [NUM_MODULES*BEAT1_DELAY-1:0] detect_history;
  reg  [BEAT1_DELAY-1:0]             first_history;
  reg  [NUM_MODULES-1:0]             first_modules;
  reg  [NUM_MODULES-1:0]             check_failed;
  reg  [15:0]                        alignment_sequence;
  reg  [1:0]                         second_history;
  reg  [NUM_MODULES-1:0]             first_mask;
  reg  [NUM_MODULES-1:0]             running_mask;
  reg  [15:0]                        first_sequence;
  wire [NUM_MODULES-1:0]             announced;
  wire                               detect_any;
  wire                               running_detect;
  wire                               taking;
  wire [NUM_MODULES-1:0]             uncounted;
  wire [NUM_MODULES-1:0]             seen_now;
  wire [NUM_MODULES-1:0]             missed_now;
  wire                               first_complete;
  wire                               wanted_complete;
  wire [NUM_MODULES-1:0]             marker_mask;
  wire [NUM_MODULES-1:0]             added;
  wire                               added_in_time;
  wire                               all_missed;
  wire                               period_end;
  wire                               detect_open;
  wire                               checking;
  wire                               window_over;
  wire                               wanted_error;
  wire                               running_error;
  wire [NUM_MODULES-1:0]             check_mask;
  wire                               check_fail;
  wire                               collect_stop;
  wire                               running_stop;
  wire                               paused_stop;
  wire                               stopping;
  wire                               withdraw;
  wire                               realigning;
  wire                               confirming;
  wire [NUM_MODULES-1:0]             detect_counted;
  wire [NUM_MODULES-1:0]             checked;
  wire                               first_checked;
  wire [15:0]                        expected_sequence;
  wire [NUM_MODULES-1:0]             check_good;
  wire                               partition_second;
  wire                               mask_error;
  wire                               row_dropped;
  wire                               starting;
  wire [NUM_MODULES-1:0]             starting_mask;
  integer                            module_index;
  integer                            sequence_index;

  // A module outside the mask that its own marker announces can be far out of
  // step or carry a damaged beat 1, so only a module inside it starts an
  // alignment.
  genvar member_index;

  generate
    for (member_index = 0; member_index < NUM_MODULES; member_index = member_index + 1) begin : member
      assign announced[member_index] = detect[member_index] && detect_mask[8*member_index + member_index];
    end
  endgenerate

  // masks reported with this cycle's detects, lowest module first
  always @* begin
    first_mask = {NUM_MODULES{1'b0}};
    running_mask = {NUM_MODULES{1'b0}};
    for (module_index = NUM_MODULES - 1; module_index >= 0; module_index = module_index - 1) begin
      if (announced[module_index]) begin
        first_mask = detect_mask[8*module_index +: NUM_MODULES];
      end
      if (detect[module_index] && run[module_index]) begin
        running_mask = detect_mask[8*module_index +: NUM_MODULES];
      end
    end
  end

  assign detect_any = |announced;
  assign running_detect = |(detect & run);
  assign taking = (state == WAITING) && detect_any && (first_mask != {NUM_MODULES{1'b0}});
  assign first_complete = (first_mask != {NUM_MODULES{1'b0}}) && ((first_mask & ~detect) == {NUM_MODULES{1'b0}});
  assign window_over = window >= WINDOW_END;
  assign wanted_error = |(error & wanted);
  assign running_error = |(error & run);
  assign period_end = read_beat == LAST_BEAT;
  assign detect_open = read_beat >= DETECT_OPEN;
  assign checking = read_beat <= CHECK_LAST;

  // checks of the markers behind an alignment or a join
  // While aligning they cover the mask, afterwards only the modules that the last marker added.
  assign check_mask = (((state == RUNNING) && !fresh) || (state == PAUSED)) ? joining : wanted;
  assign check_fail = |(check_failed & check_mask);

  // a module outside the reads whose marker failed its check cannot join at that marker
  assign uncounted = (state == RUNNING) ? (check_failed & ~run) : {NUM_MODULES{1'b0}};
  assign seen_now = (seen | detect) & ~uncounted;
  assign missed_now = missed_seen | missed;
  assign wanted_complete = (wanted & ~seen_now) == {NUM_MODULES{1'b0}};

  // mask of the marker that the reads reach next
  // It is taken from the first running module that detects that marker, or
  // kept when none of them does.
  assign marker_mask = pending_valid ? pending_mask : (running_detect ? running_mask : wanted);
  assign added = marker_mask & ~wanted;
  assign added_in_time = (added & ~seen_now) == {NUM_MODULES{1'b0}};
  assign all_missed = (run & ~missed_now) == {NUM_MODULES{1'b0}};

  // stops, withdrawn starts and realignments
  assign collect_stop = (state == COLLECTING) && (wanted_error || check_fail || (!wanted_complete && window_over));
  assign withdraw = (state == RUNNING) && checking && check_fail;
  assign running_stop = (state == RUNNING) && (running_error || withdraw || (period_end && all_missed));
  assign paused_stop = (state == PAUSED) && (wanted_error || check_fail || (window > WINDOW_END) || (window_over && !wanted_complete));
  assign stopping = collect_stop || running_stop || paused_stop;
  assign aligned = state[1] && !fresh;
  assign realigning = stopping && aligned;
  assign confirming = (state == RUNNING) && fresh && (read_beat == CHECK_LAST) && !running_stop;

  // alignment state
  // In RUNNING and PAUSED, wanted is the receive mask. The aligner register
  // run rises the cycle after the last detect, the distribution register
  // beside each partition a cycle later, and the partition's start register
  // a cycle after that.
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= WAITING;
      run <= {NUM_MODULES{1'b0}};
      seen <= {NUM_MODULES{1'b0}};
      wanted <= {NUM_MODULES{1'b0}};
      joining <= {NUM_MODULES{1'b0}};
      pending_mask <= {NUM_MODULES{1'b0}};
      pending_valid <= 1'b0;
      window <= 7'd0;
      read_run <= 1'b0;
      read_beat <= 12'd0;
      fresh <= 1'b0;
    end else begin
      case (state)
        WAITING: begin
          seen <= detect;
          wanted <= first_mask;
          window <= 7'd1;
          if (taking && first_complete) begin
            state <= RUNNING;
            run <= first_mask;
            seen <= {NUM_MODULES{1'b0}};
            window <= 7'd0;
            read_run <= 1'b1;
            read_beat <= 12'd0;
            fresh <= 1'b1;
          end else if (taking) begin
            state <= COLLECTING;
          end
        end

        COLLECTING: begin
          seen <= seen_now;
          window <= window + 7'd1;
          if (collect_stop) begin
            state <= WAITING;
          end else if (wanted_complete) begin
            state <= RUNNING;
            run <= wanted;
            seen <= {NUM_MODULES{1'b0}};
            window <= 7'd0;
            read_run <= 1'b1;
            read_beat <= 12'd0;
            fresh <= 1'b1;
          end
        end

        RUNNING: begin
          seen <= detect_open ? seen_now : {NUM_MODULES{1'b0}};
          read_beat <= read_beat + 12'd1;
          if (confirming) begin
            fresh <= 1'b0;
          end
          // the count runs past the window, so that a pause can tell how
          // long ago the first running module's marker landed
          if (detect_open && ((seen_now & run) != {NUM_MODULES{1'b0}}) && (window != 7'd127)) begin
            window <= window + 7'd1;
          end
          if (detect_open && running_detect && !pending_valid) begin
            pending_mask <= running_mask;
            pending_valid <= 1'b1;
          end
          if (running_stop) begin
            state <= WAITING;
            run <= {NUM_MODULES{1'b0}};
            wanted <= {NUM_MODULES{1'b0}};
            pending_valid <= 1'b0;
            read_run <= 1'b0;
            fresh <= 1'b0;
          end else if (period_end && added_in_time) begin
            run <= marker_mask;
            wanted <= marker_mask;
            joining <= added;
            seen <= {NUM_MODULES{1'b0}};
            pending_valid <= 1'b0;
            window <= 7'd0;
            read_beat <= 12'd0;
          end else if (period_end) begin
            // An added module's marker came too late to join in step, so
            // every module stops before that marker and all restart
            // together once its last detect has landed.
            state <= PAUSED;
            run <= {NUM_MODULES{1'b0}};
            wanted <= marker_mask;
            joining <= added;
            pending_valid <= 1'b0;
            read_run <= 1'b0;
            read_beat <= 12'd0;
          end
        end

        default: begin
          seen <= seen_now;
          window <= window + 7'd1;
          if (paused_stop) begin
            state <= WAITING;
            wanted <= {NUM_MODULES{1'b0}};
          end else if (wanted_complete) begin
            state <= RUNNING;
            run <= wanted;
            seen <= {NUM_MODULES{1'b0}};
            window <= 7'd0;
            read_run <= 1'b1;
            read_beat <= 12'd0;
          end
        end
      endcase
    end
  end

  // markers missed by the running modules, over the detects' span
  always @(posedge clk) begin
    if (!reset_n) begin
      missed_seen <= {NUM_MODULES{1'b0}};
    end else if ((state == RUNNING) && detect_open && !period_end) begin
      missed_seen <= missed_now;
    end else begin
      missed_seen <= {NUM_MODULES{1'b0}};
    end
  end

  // run distribution, one register beside each partition
  // A withdrawn start clears these registers at the same edge as run, so the
  // partitions stop before they read the second beat of the first row.
  always @(posedge clk) begin
    if (!reset_n) begin
      run_distribution <= {NUM_MODULES{1'b0}};
    end else if (withdraw) begin
      run_distribution <= {NUM_MODULES{1'b0}};
    end else begin
      run_distribution <= run;
    end
  end

  // beat 1 checks, BEAT1_DELAY cycles after each detect
  // The first marker's sequence number is the OR over the modules that
  // detected it in its cycle. Should those disagree, one of them fails.
  assign detect_counted = detect & {NUM_MODULES{(state != WAITING) || taking}};
  assign checked = detect_history[NUM_MODULES*BEAT1_DELAY-1 -: NUM_MODULES];
  assign first_checked = first_history[BEAT1_DELAY-1];

  always @* begin
    first_sequence = 16'd0;
    for (sequence_index = 0; sequence_index < NUM_MODULES; sequence_index = sequence_index + 1) begin
      first_sequence = first_sequence | ({16{first_modules[sequence_index]}} & beat1_seq[16*sequence_index +: 16]);
    end
  end

  assign expected_sequence = first_checked ? first_sequence : alignment_sequence;

  genvar check_index;
  generate
    for (check_index = 0; check_index < NUM_MODULES; check_index = check_index + 1) begin : beat1_check
      assign check_good[check_index] = beat1_valid[check_index] && (beat1_seq[16*check_index +: 16] == expected_sequence);
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      detect_history <= {NUM_MODULES*BEAT1_DELAY{1'b0}};
      first_history <= {BEAT1_DELAY{1'b0}};
      first_modules <= {NUM_MODULES{1'b0}};
      check_failed <= {NUM_MODULES{1'b0}};
      alignment_sequence <= 16'd0;
    end else begin
      if (stopping) begin
        detect_history <= {NUM_MODULES*BEAT1_DELAY{1'b0}};
        first_history <= {BEAT1_DELAY{1'b0}};
        check_failed <= {NUM_MODULES{1'b0}};
      end else begin
        detect_history <= {detect_history[NUM_MODULES*(BEAT1_DELAY-1)-1:0], detect_counted};
        first_history <= {first_history[BEAT1_DELAY-2:0], taking};
        check_failed <= checked & ~check_good;
      end
      if (taking) begin
        first_modules <= detect & first_mask;
      end
      // the next marker carries one more, once the checks of this one are in
      if (first_checked) begin
        alignment_sequence <= first_sequence;
      end else if ((state == RUNNING) && (read_beat == CHECK_LAST)) begin
        alignment_sequence <= alignment_sequence + 16'd1;
      end
    end
  end

  assign read_marker_row = read_run && (read_beat < 12'd2);
  assign read_second = read_beat[0];
  assign receive_mask[NUM_MODULES-1:0] = aligned ? wanted : {NUM_MODULES{1'b0}};

  generate
    if (NUM_MODULES < 8) begin : mask_extension
      assign receive_mask[7:NUM_MODULES] = {(8-NUM_MODULES){1'b0}};
    end
  endgenerate

  // rows kept by the merge
  // The partitions read a beat two cycles after it is issued here. A row is
  // kept when its second beat is read while aligned and without an error of
  // a module of the receive mask.
  assign partition_second = second_history[1];
  assign mask_error = |(error & wanted);
  assign row_dropped = partition_second && aligned && mask_error;

  always @(posedge clk) begin
    if (!reset_n) begin
      second_history <= 2'd0;
      row_keep <= 1'b0;
    end else begin
      second_history <= {second_history[0], read_run && read_second};
      if (partition_second) begin
        row_keep <= aligned && !mask_error;
      end
    end
  end

  // realignments and row slots lost to them
  always @(posedge clk) begin
    if (!reset_n) begin
      realigns <= 32'd0;
      lost_rows <= 32'd0;
      lost_half <= 1'b0;
      ever_aligned <= 1'b0;
    end else begin
      if (aligned) begin
        ever_aligned <= 1'b1;
      end
      if (realigning) begin
        realigns <= realigns + 32'd1;
      end
      if (ever_aligned && !aligned) begin
        lost_half <= !lost_half;
        if (lost_half) begin
          lost_rows <= lost_rows + 32'd1;
        end
      end else begin
        lost_half <= 1'b0;
        if (row_dropped) begin
          lost_rows <= lost_rows + 32'd1;
        end
      end
    end
  end

  // A start from stopped reads is decided in the cycle of the last marker
  // detect of the modules that it starts. The aligner register and the
  // distribution register then bring it to the partitions' start registers
  // three cycles after that detect.
  assign starting = ((state == WAITING) && taking && first_complete)
                 || ((state == COLLECTING) && !collect_stop && wanted_complete)
                 || ((state == PAUSED) && !paused_stop && wanted_complete);
  assign starting_mask = (state == WAITING) ? first_mask : wanted;

  wire check_enabled;

  sru_check_enable u_check_enable (
    .clk     (clk),
    .reset_n (reset_n),
    .enabled (check_enabled)
  );

  always @(posedge clk) begin
    if (check_enabled && starting) begin
      assert (((starting_mask & detect) != {NUM_MODULES{1'b0}}) && ((starting_mask & ~seen_now) == {NUM_MODULES{1'b0}}) && (run == {NUM_MODULES{1'b0}}));
    end
  end

endmodule
