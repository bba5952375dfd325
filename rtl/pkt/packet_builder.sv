// Packet builder and latency buffer

module packet_builder #(
  parameter logic [19:0] BASE = 20'h00100
) (
  input  logic            clk_core,
  input  logic            rst_core,
  input  logic            step_first,
  input  logic [11:0]     bx,
  input  logic            resync,
  input  logic            rec_valid,
  input  logic [11:0]     rec_data,
  input  logic [11:0]     rec_xing,

  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [19:0]     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  input  logic            clk_out,
  input  logic            rst_base,
  input  logic            rst_out,
  input  logic [1:0]      out_phase,
  input  logic [11:0]     out_bx,
  input  logic            out_resync,
  output logic [7:0][3:0] lane_nibble,
  output logic            lane_enable,
  output logic            out_live
);

  localparam logic [11:0] IDLE_WORD = 12'hFE4;
  localparam int          LANES     = 8;
  localparam int          SLOTS     = 64;
  localparam logic [11:0] DEADLINE  = 12'd60;

  function automatic logic [3:0] idle_nibble(input logic [1:0] phase);
    case (phase)
      2'd0:    return IDLE_WORD[11:8];
      2'd1:    return IDLE_WORD[7:4];
      default: return IDLE_WORD[3:0];
    endcase
  endfunction

  // Write side (clk_core)

  logic [3:0]  count [SLOTS];
  logic [3:0]  count_copy [SLOTS];
  logic [5:0]  rec_slot;
  logic [11:0] rec_age;
  logic        rec_late;
  logic        clear_all;
  logic [3:0]  rec_base;
  logic        rec_full;
  logic        rec_take;
  logic [5:0]  copy_slot;
  logic        copy_now;
  logic [7:0]  lane_we;

  // Check the deadline and the frame occupancy
  assign rec_slot  = rec_xing[5:0];
  assign rec_age   = bx - rec_xing;
  assign rec_late  = rec_age > DEADLINE;
  assign clear_all = resync && step_first;
  assign rec_base  = clear_all ? 4'd0 : count[rec_slot];
  assign rec_full  = rec_base[3];
  assign rec_take  = rec_valid && !rec_late && !rec_full && !rst_core;

  // Crossing bx - 61 shares its slot with crossing bx + 3
  assign copy_slot = bx[5:0] + 6'd3;
  assign copy_now  = step_first && !rst_core;

  // Fill lanes upward in write order
  assign lane_we = rec_take ? 8'd1 << rec_base[2:0] : 8'd0;

  // Count records per crossing
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst_core)
        count[s] <= 4'd0;
      else if (rec_take && rec_slot == 6'(s))
        count[s] <= rec_base + 4'd1;
      else if (clear_all || (copy_now && copy_slot == 6'(s)))
        count[s] <= 4'd0;
    end
  end

  // Hand the count of crossing bx - 61 to the read side. The read side takes it
  // two crossings later with no synchronizer, as it does the records.
  always_ff @(posedge clk_core) begin
    if (copy_now)
      count_copy[copy_slot] <= count[copy_slot];
  end

  // Count drops and writes
  logic [31:0] late_records;
  logic [31:0] frame_full;
  logic [31:0] records_written;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      late_records    <= '0;
      frame_full      <= '0;
      records_written <= '0;
    end else begin
      if (rec_valid && rec_late)
        late_records <= late_records + 32'd1;
      if (rec_valid && !rec_late && rec_full)
        frame_full <= frame_full + 32'd1;
      if (rec_take)
        records_written <= records_written + 32'd1;
    end
  end

  // Read side (clk_out)

  logic        core_reset_meta;
  logic        core_reset_out;
  logic        phase_locked;
  logic        primed;
  logic        ready;
  logic        held;
  logic        held_last;
  logic        hold_start;
  logic [2:0]  free_slots;
  logic        frame_live;
  logic        frame_live_hold;
  logic [5:0]  count_slot;
  logic [3:0]  frame_count;
  logic        frame_records;
  logic [5:0]  read_slot;
  logic        ram_read;
  logic [31:0] frames_sent;
  logic [31:0] frames_sent_gray;

  // Synchronize the core reset into clk_out
  always_ff @(posedge clk_out) begin
    if (rst_out) begin
      core_reset_meta <= 1'b1;
      core_reset_out  <= 1'b1;
    end else begin
      core_reset_meta <= rst_core;
      core_reset_out  <= core_reset_meta;
    end
  end

  // Read crossing out_bx - 63, which shares its slot with out_bx + 1
  assign read_slot   = out_bx[5:0] + 6'd1;
  assign ram_read    = out_phase == 2'd0;
  assign frame_count = count_copy[count_slot];

  // Hold the frames idle until slot 64 after a resync, and for four slots
  // after a hold, whose count copies may be older than the hold
  assign held       = rst_out || core_reset_out;
  assign hold_start = held && !held_last;
  assign frame_live = (ready || (primed && out_bx == 12'd63)) && free_slots[2] && !held && !out_resync;

  // Register the count address and the live decision, both used in phase 2
  always_ff @(posedge clk_out) begin
    count_slot      <= read_slot;
    frame_live_hold <= frame_live;
  end

  // Track resyncs and holds of either side
  // A resync primes the read side and enables the lanes even while the read
  // side is held, so that a resync taken by the output timebase during a
  // crossing-clock loss is kept. Only the start of a hold clears the primed
  // state, and only a timebase reset disables the lanes.
  always_ff @(posedge clk_out) begin
    held_last <= held;
    if (rst_base) begin
      phase_locked <= 1'b0;
      primed       <= 1'b0;
      ready        <= 1'b0;
      free_slots   <= 3'd0;
    end else begin
      if (out_resync)
        phase_locked <= 1'b1;

      if (hold_start)
        primed <= 1'b0;
      else if (out_resync)
        primed <= 1'b1;

      if (hold_start || out_resync)
        ready <= 1'b0;
      else if (out_phase == 2'd2 && primed && (ready || out_bx == 12'd63))
        ready <= 1'b1;

      if (held)
        free_slots <= 3'd0;
      else if (out_phase == 2'd2 && !free_slots[2])
        free_slots <= free_slots + 3'd1;
    end
  end

  // Latency buffer, one EBR per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    (* ram_style = "block" *) logic [11:0] ram [SLOTS];
    logic [11:0] q;
    logic [11:0] q_hold;
    logic [11:0] shift;
    logic        used;

    always_ff @(posedge clk_core) begin
      if (lane_we[l])
        ram[rec_slot] <= rec_data;
    end

    // Register the EBR output, whose clock-to-out takes most of a cycle
    always_ff @(posedge clk_out) begin
      if (ram_read)
        q <= ram[read_slot];
      q_hold <= q;
    end

    // Load the frame of the next slot, then shift out one nibble per cycle
    always_ff @(posedge clk_out) begin
      if (rst_out) begin
        shift <= IDLE_WORD;
        used  <= 1'b0;
      end else if (out_phase == 2'd2) begin
        shift <= q_hold;
        used  <= frame_live_hold && frame_count > 4'(l);
      end else begin
        shift <= {shift[7:0], 4'h0};
      end
    end

    // Send idle on unused lanes and in the resync slot, whose frame was loaded
    // before the resync was seen
    assign lane_nibble[l] = (used && !out_resync) ? shift[11:8] : idle_nibble(out_phase);
  end

  // Note the frames that carry records
  always_ff @(posedge clk_out) begin
    if (rst_out)
      frame_records <= 1'b0;
    else if (out_phase == 2'd2)
      frame_records <= frame_live_hold && frame_count != 4'd0;
  end

  assign lane_enable = phase_locked || out_resync;
  assign out_live    = ready;

  // Count frames as they start on the lanes
  always_ff @(posedge clk_out) begin
    if (rst_out) begin
      frames_sent      <= '0;
      frames_sent_gray <= '0;
    end else begin
      if (out_phase == 2'd0 && frame_records && !out_resync)
        frames_sent <= frames_sent + 32'd1;
      frames_sent_gray <= frames_sent ^ (frames_sent >> 1);
    end
  end

  // Registers (clk_core)

  logic [31:0] frames_gray_meta;
  logic [31:0] frames_gray_core;
  logic [31:0] frames_sent_core;
  logic        reg_hit;
  logic [1:0]  reg_offset;
  logic [31:0] reg_value;

  // Bring FRAMES_SENT over in Gray code
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frames_gray_meta <= '0;
      frames_gray_core <= '0;
    end else begin
      frames_gray_meta <= frames_sent_gray;
      frames_gray_core <= frames_gray_meta;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++)
      frames_sent_core[i] = ^(frames_gray_core >> i);
  end

  // Decode 0x100 to 0x103
  assign reg_hit    = reg_req && reg_addr[19:2] == BASE[19:2];
  assign reg_offset = reg_addr[1:0];

  always_comb begin
    case (reg_offset)
      2'd0:    reg_value = late_records;
      2'd1:    reg_value = frame_full;
      2'd2:    reg_value = records_written;
      default: reg_value = frames_sent_core;
    endcase
  end

  // Acknowledge once per request, writes are ignored
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_hit && !reg_ack;
      reg_rdata <= (reg_hit && !reg_ack && !reg_we) ? reg_value : '0;
    end
  end

  // Write-to-read distance check (simulation only)

`ifndef SYNTHESIS
  // The latency buffer and the count copy cross from clk_core to clk_out with
  // no synchronizer, so flag any used read that comes less than two crossings
  // (6 clk_out cycles, to one cycle) after the last write to its slot.
  localparam int MIN_GAP = 6;

  logic [63:0] out_cycles;
  logic [63:0] data_written_at [SLOTS];
  logic [63:0] copy_written_at [SLOTS];

  initial begin
    out_cycles = '0;
    for (int s = 0; s < SLOTS; s++) begin
      data_written_at[s] = '0;
      copy_written_at[s] = '0;
    end
  end

  always @(posedge clk_out)
    out_cycles <= out_cycles + 64'd1;

  always @(posedge clk_core) begin
    if (rec_take)
      data_written_at[rec_slot] <= out_cycles;
    if (copy_now)
      copy_written_at[copy_slot] <= out_cycles;
  end

  always @(posedge clk_out) begin
    if (!rst_out && frame_live && ram_read && count_copy[read_slot] != 4'd0 &&
        out_cycles - data_written_at[read_slot] < 64'(MIN_GAP))
      $error("packet_builder: slot %0d read %0d clk_out cycles after its last record write",
             read_slot, out_cycles - data_written_at[read_slot]);
    if (!rst_out && frame_live_hold && out_phase == 2'd2 &&
        out_cycles - copy_written_at[count_slot] < 64'(MIN_GAP))
      $error("packet_builder: slot %0d count read %0d clk_out cycles after its copy",
             count_slot, out_cycles - copy_written_at[count_slot]);
  end
`endif

endmodule
