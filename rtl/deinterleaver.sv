// ----------------------------------------------------------------------------
// deinterleaver.sv    Convolutional deinterleaver in SDRAM
// ----------------------------------------------------------------------------

module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        drain_request,
  output logic        drain_done,

  // Soft words in symbol order
  input  logic        soft_valid,
  input  logic [31:0] soft_word,
  input  logic [23:0] soft_symbol,

  // Soft words in code order
  output logic        out_valid,
  output logic [31:0] out_word,
  output logic [23:0] out_symbol,

  // Settings and status
  input  logic [31:0] di_base,
  input  logic [4:0]  di_branches,
  input  logic [12:0] di_unit_delay,
  output logic        underrun,
  input  logic        underrun_clear,
  output logic        axi_error,
  input  logic        axi_error_clear,

  // AXI4
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awlock,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic [3:0]  axi_awqos,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arlock,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic [3:0]  axi_arqos,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // Cycle after the input word at which the staged word is read out
  localparam int OUTPUT_CYCLE = 40;

  // ==========================================================================
  // Input word and symbol tracking
  // ==========================================================================

  // A break in the symbol sequence (reset or alignment) restarts the stream.
  // Words older than the first one after a restart leave as erasures and
  // raise no underrun. The stream age is counted, and every symbol
  // comparison is made as a distance back from the last input, so none
  // depends on where the 24-bit index wraps.
  logic [7:0]  tick_cycle;
  logic        started;
  logic        restart;
  logic        epoch;
  logic [23:0] stream_age;
  logic [23:0] last_symbol;
  logic [31:0] input_word;
  logic        input_clk;

  assign restart = soft_valid && (!started || soft_symbol != last_symbol + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_cycle <= 8'hFF;
      started    <= 1'b0;
      epoch      <= 1'b0;
    end else begin
      if (soft_valid) begin
        tick_cycle <= '0;
      end else if (tick_cycle != 8'hFF) begin
        tick_cycle <= tick_cycle + 1'b1;
      end
      if (restart) begin
        started <= 1'b1;
        epoch   <= ~epoch;
      end
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (soft_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word  <= soft_word;
    last_symbol <= soft_symbol;
    if (restart) begin
      stream_age <= '0;
    end else if (stream_age != 24'hFFFFFF) begin
      stream_age <= stream_age + 1'b1;
    end
  end

  // ==========================================================================
  // Schedule arithmetic
  // ==========================================================================

  logic        schedule_done;
  logic [3:0]  branch;
  logic [16:0] in_row;
  logic [8:0]  out_row;
  logic [23:0] output_symbol;
  logic [23:0] stored_symbol;
  logic [16:0] ahead_row;
  logic [23:0] ahead_last_symbol;

  deinterleaver_schedule u_schedule (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (soft_valid),
    .symbol            (soft_symbol),
    .branches          (di_branches),
    .unit_delay        (di_unit_delay),
    .done              (schedule_done),
    .branch            (branch),
    .in_row            (in_row),
    .out_row           (out_row),
    .out_symbol        (output_symbol),
    .stored_symbol     (stored_symbol),
    .ahead_row         (ahead_row),
    .ahead_last_symbol (ahead_last_symbol)
  );

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Write bursts waiting for the burst buffer: branch, group, last symbol, epoch
  logic        pending_push;
  logic        pending_pop;
  logic [41:0] pending_head;
  logic        pending_empty;
  logic        pending_full;

  // Write bursts waiting for a response: last symbol, epoch
  logic        issued_push;
  logic [24:0] issued_head;
  logic        issued_empty;
  logic        issued_full;

  // Reads waiting for their data to be written: branch, group, last symbol
  logic        request_push;
  logic        request_pop;
  logic [40:0] request_head;
  logic        request_empty;
  logic        request_full;

  // Reads in flight: branch, group low bits, epoch
  logic        destination_pop;
  logic [9:0]  destination_head;
  logic        destination_empty;
  logic        destination_full;

  logic        write_free;
  logic        write_done;
  logic        write_error;
  logic        queue_rst_n;
  logic        unused_queue_full;
  logic        unused_base_low;

  // Queue depth covers the worst case, and the base is 64-byte aligned
  assign unused_queue_full = pending_full | issued_full | request_full;
  assign unused_base_low   = ^di_base[5:0];

  logic        write_start;
  logic        read_free;
  logic        read_start;

  assign pending_push = schedule_done && in_row[3:0] == 4'd15;

  // Queues that follow AXI transactions in flight are also cleared by the
  // AXI reset, which discards those transactions.
  assign queue_rst_n = rst_n && axi_rst_n;

  deinterleaver_queue #(.WIDTH(42)) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (pending_push),
    .push_data ({branch, in_row[16:4], last_symbol, epoch}),
    .pop       (pending_pop),
    .head      (pending_head),
    .empty     (pending_empty),
    .full      (pending_full)
  );

  deinterleaver_queue #(.WIDTH(25)) u_issued (
    .clk       (clk),
    .rst_n     (queue_rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (issued_push),
    .push_data ({pending_head[24:1], pending_head[0]}),
    .pop       (write_done),
    .head      (issued_head),
    .empty     (issued_empty),
    .full      (issued_full)
  );

  logic before_start_ahead;

  assign before_start_ahead = last_symbol - ahead_last_symbol > stream_age;
  assign request_push       = schedule_done && ahead_row[3:0] == 4'd0 && !before_start_ahead;

  deinterleaver_queue #(.WIDTH(41)) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (restart),
    .push      (request_push),
    .push_data ({branch, ahead_row[16:4], ahead_last_symbol}),
    .pop       (request_pop),
    .head      (request_head),
    .empty     (request_empty),
    .full      (request_full)
  );

  deinterleaver_queue #(.WIDTH(10)) u_destination (
    .clk       (clk),
    .rst_n     (queue_rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (request_pop),
    .push_data ({request_head[40:37], request_head[28:24], epoch}),
    .pop       (destination_pop),
    .head      (destination_head),
    .empty     (destination_empty),
    .full      (destination_full)
  );

  // ==========================================================================
  // Write staging macro
  // ==========================================================================

  logic        stage_write_cs;
  logic        stage_write_we;
  logic [8:0]  stage_write_address;
  logic [31:0] stage_write_wdata;
  logic [31:0] stage_write_rdata;
  logic [31:0] stage_write_word;
  logic        copy_active;
  logic [4:0]  copy_count;
  logic        copy_read;
  logic [2:0]  copy_valid;
  logic [3:0]  copy_index [3];
  logic        stage_write_clk;

  assign copy_read = copy_active && !copy_count[4] && !schedule_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write_cs <= 1'b0;
      stage_write_we <= 1'b0;
    end else begin
      stage_write_cs <= schedule_done || copy_read;
      stage_write_we <= schedule_done;
    end
  end

  clock_gate u_stage_write_gate (
    .clk       (clk),
    .enable    (schedule_done || copy_read),
    .scan_en   (scan_en),
    .gated_clk (stage_write_clk)
  );

  always_ff @(posedge stage_write_clk) begin
    if (schedule_done) begin
      stage_write_address <= {in_row[4], branch, in_row[3:0]};
    end else begin
      stage_write_address <= {pending_head[25], pending_head[41:38], copy_count[3:0]};
    end
    stage_write_wdata <= input_word;
  end

  sram_512x32 u_stage_write (
    .clk   (clk),
    .cs    (stage_write_cs),
    .we    (stage_write_we),
    .addr  (stage_write_address),
    .wdata (stage_write_wdata),
    .rdata (stage_write_rdata)
  );

  always_ff @(posedge clk) begin
    stage_write_word <= stage_write_rdata;
  end

  // ==========================================================================
  // Burst copy into the AXI master
  // ==========================================================================

  logic [31:0] write_address;
  logic [31:0] read_address;
  logic        write_address_clk;
  logic        copy_begin;

  assign copy_begin  = !copy_active && !pending_empty && write_free && !write_start;
  assign pending_pop = write_start;
  assign issued_push = write_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_count  <= '0;
      copy_valid  <= '0;
      write_start <= 1'b0;
    end else begin
      if (copy_begin) begin
        copy_active <= 1'b1;
        copy_count  <= '0;
      end else if (copy_read) begin
        copy_count <= copy_count + 1'b1;
      end
      copy_valid  <= {copy_valid[1:0], copy_read};
      write_start <= copy_valid[2] && copy_index[2] == 4'd15;
      if (write_start) begin
        copy_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_index[0] <= copy_count[3:0];
    copy_index[1] <= copy_index[0];
    copy_index[2] <= copy_index[1];
  end

  clock_gate u_write_address_gate (
    .clk       (clk),
    .enable    (copy_begin),
    .scan_en   (scan_en),
    .gated_clk (write_address_clk)
  );

  // One 512 kB ring per branch, 8,192 bursts of 64 bytes each
  always_ff @(posedge write_address_clk) begin
    write_address <= {di_base[31:6] + {9'd0, pending_head[41:25]}, 6'd0};
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic        written_valid;
  logic [23:0] written_symbol;
  logic        request_written;
  logic        read_address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else if (restart) begin
      written_valid <= 1'b0;
    end else if (write_done && !issued_empty && issued_head[0] == epoch) begin
      written_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done && !issued_empty && issued_head[0] == epoch) begin
      written_symbol <= issued_head[24:1];
    end
  end

  assign request_written = written_valid
                           && last_symbol - written_symbol <= last_symbol - request_head[23:0];
  assign request_pop     = !request_empty && request_written && read_free && !read_start
                           && !destination_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
    end else begin
      read_start <= request_pop;
    end
  end

  clock_gate u_read_address_gate (
    .clk       (clk),
    .enable    (request_pop),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= {di_base[31:6] + {9'd0, request_head[40:24]}, 6'd0};
  end

  // ==========================================================================
  // Read staging macro
  // ==========================================================================

  logic        beat_valid;
  logic        beat_last;
  logic        beat_error;
  logic [63:0] beat_data;
  logic        read_hold;
  logic        output_read;
  logic        high_pending;
  logic        high_last;
  logic        burst_error;
  logic [31:0] high_word;
  logic [2:0]  beat_count;
  logic        stage_read_cs;
  logic        stage_read_we;
  logic [8:0]  stage_read_address;
  logic [31:0] stage_read_wdata;
  logic [31:0] stage_read_rdata;
  logic [31:0] stage_read_word;
  logic        stage_read_clk;
  logic        high_clk;
  logic [4:0]  destination_slot;

  // Beats are held off around the output read so that it never meets a
  // beat write on the single port.
  assign read_hold        = tick_cycle >= 8'(OUTPUT_CYCLE - 4) && tick_cycle <= 8'(OUTPUT_CYCLE);
  assign output_read      = tick_cycle == 8'(OUTPUT_CYCLE);
  assign destination_slot = {destination_head[9:6], destination_head[1]};
  assign destination_pop  = high_pending && high_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read_cs <= 1'b0;
      stage_read_we <= 1'b0;
      high_pending  <= 1'b0;
      high_last     <= 1'b0;
    end else begin
      stage_read_cs <= output_read || high_pending || beat_valid;
      stage_read_we <= !output_read && (high_pending || beat_valid);
      high_pending  <= beat_valid && !destination_empty;
      high_last     <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      beat_count <= '0;
    end else if (high_pending) begin
      beat_count <= high_last ? 3'd0 : beat_count + 1'b1;
    end
  end

  // Error beats of the burst now landing
  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      burst_error <= 1'b0;
    end else if (destination_pop) begin
      burst_error <= beat_valid && beat_error;
    end else if (beat_valid && beat_error) begin
      burst_error <= 1'b1;
    end
  end

  clock_gate u_stage_read_gate (
    .clk       (clk),
    .enable    (output_read || high_pending || beat_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_read_clk)
  );

  always_ff @(posedge stage_read_clk) begin
    if (output_read) begin
      stage_read_address <= {out_row[4], branch, out_row[3:0]};
    end else if (high_pending) begin
      stage_read_address <= {destination_slot[0], destination_slot[4:1], beat_count, 1'b1};
    end else begin
      stage_read_address <= {destination_slot[0], destination_slot[4:1], beat_count, 1'b0};
    end
    stage_read_wdata <= high_pending ? high_word : beat_data[31:0];
  end

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_word <= beat_data[63:32];
  end

  sram_512x32 u_stage_read (
    .clk   (clk),
    .cs    (stage_read_cs),
    .we    (stage_read_we),
    .addr  (stage_read_address),
    .wdata (stage_read_wdata),
    .rdata (stage_read_rdata)
  );

  always_ff @(posedge clk) begin
    stage_read_word <= stage_read_rdata;
  end

  // ==========================================================================
  // Slot tags
  // ==========================================================================

  // Each branch has two 16-word slots. A slot's tag holds bits 4:1 of the
  // burst group that landed in it and is valid until that group's last word
  // has left. A burst with an error beat never lands, so its words leave as
  // late data.
  logic [31:0]      tag_valid;
  logic [31:0][3:0] tag;
  logic [4:0]       output_slot;
  logic             slot_landed;

  assign output_slot = {branch, out_row[4]};
  assign slot_landed = destination_pop && destination_head[0] == epoch && !burst_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (restart) begin
      tag_valid <= '0;
    end else begin
      if (output_read && out_row[3:0] == 4'd15) begin
        tag_valid[output_slot] <= 1'b0;
      end
      if (slot_landed) begin
        tag_valid[destination_slot] <= 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_tag
    logic       tag_clk;
    logic [3:0] tag_bits;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_landed && destination_slot == 5'(slot)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_bits <= destination_head[5:2];
    end

    assign tag[slot] = tag_bits;
  end

  // ==========================================================================
  // Output word
  // ==========================================================================

  logic        output_hit;
  logic        output_early;
  logic [2:0]  output_stage;
  logic        output_clk;
  logic        emit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_stage <= '0;
      out_valid    <= 1'b0;
      underrun     <= 1'b0;
    end else begin
      output_stage <= {output_stage[1:0], output_read};
      out_valid    <= output_stage[2];
      if (output_stage[2] && !output_hit && !output_early) begin
        underrun <= 1'b1;
      end else if (underrun_clear) begin
        underrun <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_read),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_hit   <= tag_valid[output_slot] && tag[output_slot] == out_row[8:5];
    output_early <= last_symbol - stored_symbol > stream_age;
  end

  clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (output_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    out_word   <= output_hit && !output_early ? stage_read_word : 32'd0;
    out_symbol <= output_symbol;
  end

  // ==========================================================================
  // Response errors
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if ((write_done && write_error) || (beat_valid && beat_error)) begin
      axi_error <= 1'b1;
    end else if (axi_error_clear) begin
      axi_error <= 1'b0;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  axi_master u_axi_master (
    .clk              (clk),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .drain_request    (drain_request),
    .drain_done       (drain_done),
    .write_free       (write_free),
    .write_word_valid (copy_valid[2]),
    .write_word_index (copy_index[2]),
    .write_word_data  (stage_write_word),
    .write_start      (write_start),
    .write_address    (write_address),
    .write_done       (write_done),
    .write_error      (write_error),
    .read_free        (read_free),
    .read_start       (read_start),
    .read_address     (read_address),
    .read_hold        (read_hold),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .beat_data        (beat_data),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awlock       (axi_awlock),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_awqos        (axi_awqos),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arlock       (axi_arlock),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_arqos        (axi_arqos),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready)
  );

endmodule
