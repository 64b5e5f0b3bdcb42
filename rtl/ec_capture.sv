// Capture of 1,024 consecutive valid sample pairs and the port registers of both capture RAMs.
module ec_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stop,
  output logic        done,

  // SAMPLES
  input  logic [11:0] smp_ref_i,
  input  logic [11:0] smp_ref_q,
  input  logic        smp_ref_valid,
  input  logic [11:0] smp_rx_i,
  input  logic [11:0] smp_rx_q,
  input  logic        smp_rx_valid,

  // STREAM READS
  input  logic        stream_valid,
  input  logic [9:0]  stream_rx_addr,
  input  logic [9:0]  stream_ref_addr,

  // WINDOW
  input  logic        win_valid,
  input  logic        win_rx,        // 0 u_cap_ref, 1 u_cap_rx
  input  logic        win_write,
  input  logic [9:0]  win_addr,
  input  logic [31:0] win_wdata,

  // RAM PORTS
  output logic        ref_select,
  output logic        ref_write,
  output logic [9:0]  ref_addr,
  output logic [31:0] ref_wdata,
  output logic        rx_select,
  output logic        rx_write,
  output logic [9:0]  rx_addr,
  output logic [31:0] rx_wdata
);

  // SAMPLE REGISTERS
  logic        capturing;
  logic [31:0] sample_ref;
  logic [31:0] sample_rx;
  logic        sample_ok;
  logic        sample_taken;
  logic [9:0]  count;
  logic        write_now;

  assign write_now = capturing && sample_taken && sample_ok && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing    <= 1'b0;
      sample_taken <= 1'b0;
      sample_ok    <= 1'b0;
      count        <= '0;
      done         <= 1'b0;
    end else begin
      done         <= 1'b0;
      sample_taken <= capturing;
      sample_ok    <= smp_ref_valid && smp_rx_valid;
      if (start) begin
        capturing <= 1'b1;
        count     <= '0;
      end else if (stop) begin
        capturing <= 1'b0;
      end else if (write_now) begin
        count <= count + 10'd1;
        if (count == 10'd1023) begin
          capturing <= 1'b0;
          done      <= 1'b1;
        end
      end else if (capturing && sample_taken) begin
        count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_ref <= {{4{smp_ref_i[11]}}, smp_ref_i, {4{smp_ref_q[11]}}, smp_ref_q};
    sample_rx  <= {{4{smp_rx_i[11]}}, smp_rx_i, {4{smp_rx_q[11]}}, smp_rx_q};
  end

  // RAM PORT REGISTERS
  // Capture, stream reads and the window never overlap: the capture runs alone
  // in its phase, the stream in the search and Gram phases, the window when idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_select <= 1'b0;
      rx_select  <= 1'b0;
      ref_write  <= 1'b0;
      rx_write   <= 1'b0;
    end else begin
      ref_select <= write_now || stream_valid || (win_valid && !win_rx);
      rx_select  <= write_now || stream_valid || (win_valid && win_rx);
      ref_write  <= write_now || (win_valid && win_write);
      rx_write   <= write_now || (win_valid && win_write);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ref_addr  <= count;
      rx_addr   <= count;
      ref_wdata <= sample_ref;
      rx_wdata  <= sample_rx;
    end else if (stream_valid) begin
      ref_addr <= stream_ref_addr;
      rx_addr  <= stream_rx_addr;
    end else begin
      ref_addr  <= win_addr;
      rx_addr   <= win_addr;
      ref_wdata <= win_wdata;
      rx_wdata  <= win_wdata;
    end
  end

endmodule
