// Host byte receiver, 16-entry Gray-pointer FIFO into the core, and the host link reset handshake.
module lmc_host_link (
  input  logic       clk,                 // core group clock
  input  logic       rst_n,               // core reset
  input  logic       host_clk,            // host_clk_int
  input  logic       host_rst_n_int,      // host domain chip reset
  input  logic       host_rst_n,          // host link reset pad
  input  logic       test_mode,
  input  logic       scan_en_int,
  input  logic       bist_mode,
  input  logic       host_valid,
  input  logic [7:0] host_data,
  output logic       host_ready,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  input  logic       byte_ready,
  output logic       link_flush,          // one cycle, decoder drops its packet
  output logic       link_flush_discard   // with link_flush: unread bytes were dropped
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  function automatic logic [PTR_W-1:0] gray_to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // HOST LINK RESET
  // The pad clears only u_link_reset and host_ready, so host_ready falls at once. Every other
  // register of the link takes the link reset through u_link_sync, which asserts on a host_clk
  // edge. The write pointer and the FIFO storage are kept, so the core never sees a pointer jump.
  logic link_release;
  logic link_rst_n;
  logic link_active;

  // host_rst_n is masked in test mode, where both stages are scan registers.
  lmc_sync u_link_reset (
    .clk   (host_clk),
    .rst_n (host_rst_n_int & (host_rst_n | test_mode)),
    .d     (1'b1),
    .q     (link_release)
  );

  assign link_rst_n = test_mode ? host_rst_n_int : link_release;

  lmc_sync u_link_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n_int),
    .d     (link_release),
    .q     (link_active)
  );

  // PAD REGISTERS
  // host_ready falls asynchronously at a link reset. accept_q alone samples it and has a whole
  // host_clk cycle to settle, and the write pointer and the entry gates load from accept_q, so a
  // link reset at any phase leaves them one whole step or none.
  logic       accept_q;
  logic [7:0] data_q;

  always_ff @(posedge host_clk or negedge host_rst_n_int) begin
    if (!host_rst_n_int) begin
      accept_q <= 1'b0;
      data_q <= 8'h00;
    end else begin
      accept_q <= host_valid & host_ready;
      data_q <= host_data;
    end
  end

  // WRITE POINTER
  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_next;

  assign write_next = write_binary + 1'b1;

  always_ff @(posedge host_clk or negedge host_rst_n_int) begin
    if (!host_rst_n_int) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (accept_q) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // FIFO STORAGE
  logic [7:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry;

    lmc_clock_gate u_entry_gate (
      .clk         (host_clk),
      .enable      (accept_q && write_binary[3:0] == i),
      .test_enable (scan_en_int),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge host_rst_n_int) begin
      if (!host_rst_n_int) begin
        entry <= 8'h00;
      end else begin
        entry <= data_q;
      end
    end

    assign storage[i] = entry;
  end

  // READ POINTER INTO HOST DOMAIN
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_host;
  logic [PTR_W-1:0] read_binary_host;
  logic [PTR_W-1:0] used;
  logic [PTR_W:0]   committed;

  for (genvar i = 0; i < PTR_W; i++) begin : g_read_sync
    lmc_sync u_read_sync (
      .clk   (host_clk),
      .rst_n (host_rst_n_int),
      .d     (read_gray[i]),
      .q     (read_gray_host[i])
    );
  end

  assign read_binary_host = gray_to_binary(read_gray_host);
  assign used = write_binary - read_binary_host;

  // Entries already written, the byte in the pad register and a transfer at the coming edge
  // while host_ready is high. The next host_ready must leave room for one more after these.
  assign committed = used + accept_q + host_ready;

  // HANDSHAKE, HOST SIDE
  // flush_request rises at least one host_clk edge after the last write pointer step, because
  // u_link_sync sees link_release low no sooner than accept_q sees host_ready low.
  logic flush_request;
  logic flush_ack;
  logic ack_host;
  logic link_open;

  lmc_sync u_ack_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n_int),
    .d     (flush_ack),
    .q     (ack_host)
  );

  always_ff @(posedge host_clk or negedge host_rst_n_int) begin
    if (!host_rst_n_int) begin
      flush_request <= 1'b1;
      link_open <= 1'b0;
    end else if (!link_active) begin
      flush_request <= 1'b1;
      link_open <= 1'b0;
    end else begin
      if (flush_request && ack_host) begin
        flush_request <= 1'b0;
      end
      if (!flush_request && !ack_host) begin
        link_open <= 1'b1;
      end
    end
  end

  // When host_clk stands still during the link reset, link_active falls only at the edge that
  // releases host_ready, one edge before link_open clears, so it gates host_ready directly.
  always_ff @(posedge host_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= link_active && link_open && committed < 6'(DEPTH);
    end
  end

  // CORE SIDE SYNCHRONIZERS
  logic [PTR_W-1:0] write_gray_core;
  logic             request_core;

  for (genvar i = 0; i < PTR_W; i++) begin : g_write_sync
    lmc_sync u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  lmc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_request),
    .q     (request_core)
  );

  // READ SIDE
  typedef enum logic [1:0] {
    LINK_RUN,
    LINK_FLUSH,
    LINK_ACK
  } link_state_t;

  link_state_t      link_state;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_next;
  logic             fifo_empty;
  logic             out_valid;
  logic             pop;
  logic             load;

  assign fifo_empty = read_gray == write_gray_core;
  assign read_next = read_binary + 1'b1;
  assign byte_valid = out_valid && link_state == LINK_RUN && !bist_mode;
  assign pop = byte_valid && byte_ready;
  assign load = link_state == LINK_RUN && !bist_mode && !fifo_empty && (!out_valid || pop);

  // The request follows the last write pointer step by at least one host_clk edge through
  // synchronizers of the same depth, so the synchronized pointer is final when the request is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state <= LINK_RUN;
      read_binary <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
      byte_data <= 8'h00;
      flush_ack <= 1'b0;
      link_flush <= 1'b0;
      link_flush_discard <= 1'b0;
    end else begin
      link_flush <= 1'b0;
      link_flush_discard <= 1'b0;
      case (link_state)
        LINK_RUN: begin
          if (load) begin
            byte_data <= storage[read_binary[3:0]];
            read_binary <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
            out_valid <= 1'b1;
          end else if (pop) begin
            out_valid <= 1'b0;
          end
          if (request_core && !bist_mode) begin
            link_state <= LINK_FLUSH;
          end
        end
        LINK_FLUSH: begin
          read_gray <= write_gray_core;
          read_binary <= gray_to_binary(write_gray_core);
          out_valid <= 1'b0;
          link_flush <= 1'b1;
          link_flush_discard <= out_valid || !fifo_empty;
          flush_ack <= 1'b1;
          link_state <= LINK_ACK;
        end
        LINK_ACK: begin
          if (!request_core) begin
            flush_ack <= 1'b0;
            link_state <= LINK_RUN;
          end
        end
        default: begin
          link_state <= LINK_RUN;
        end
      endcase
    end
  end

endmodule
