// Ideal clock source that can be stopped, restarted and shifted in phase.
`timescale 1ns / 1ps

module switch_source #(
  parameter realtime PERIOD = 10.0,
  parameter realtime START = 0.0      // first rising edge
) (
  output logic clk
);

  realtime period = PERIOD;           // may be set at time 0
  real     duty = 0.5;                // high part of the period
  bit      run = 1'b1;
  bit      stop_level = 1'b0;         // level held while stopped
  bit      stopped = 1'b0;
  realtime delay_rise = 0.0;          // added once to the next low phase

  // Every edge is placed from the start of its cycle, so the rounding of
  // each wait to the time step never adds up.
  realtime base = START;
  longint  cycle = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(base + cycle * period - $realtime);
      clk = 1'b1;
      if (!run && stop_level) begin
        stopped = 1'b1;
        wait (run);
        stopped = 1'b0;
        base = $realtime - cycle * period;
      end

      #(base + (cycle + duty) * period - $realtime);
      clk = 1'b0;
      cycle++;
      base += delay_rise;
      delay_rise = 0.0;
      if (!run && !stop_level) begin
        stopped = 1'b1;
        wait (run);
        stopped = 1'b0;
        base = $realtime + (1.0 - duty) * period - cycle * period;
      end
    end
  end

  // First rising edge at or after a time, while the source runs
  function automatic realtime next_rise(input realtime after);
    longint index;

    index = longint'($floor((after - base) / period));
    while (base + index * period < after) index++;
    return base + index * period;
  endfunction

endmodule
