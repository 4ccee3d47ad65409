// Yosys generic cells for the gate-level AHB slave check, with flops that resolve a late data change at random.
`timescale 1ns/1ps

// FLOPS
// A change of D, or the release of R, inside the window before a clock edge leaves the flop at a random value, as a
// metastable flop may resolve either way. A random start state is loaded at each power-up event of the testbench.
module \$_DFF_P_ (
  input      C,
  input      D,
  output reg Q
);

  realtime changed = -1.0;
  reg      next;

  always @(D) changed = $realtime;

  always @(ahb_slave_gate_tb.power_up) Q = ahb_slave_gate_tb.coin();

  always @(posedge C) begin
    next = ($realtime - changed < ahb_slave_gate_tb.WINDOW) ? ahb_slave_gate_tb.resolve() : D;
    #(ahb_slave_gate_tb.CLOCK_TO_Q) Q = next;
  end

endmodule

module \$_DFF_PN0_ (
  input      C,
  input      D,
  input      R,
  output reg Q
);

  realtime changed = -1.0;
  realtime released = -1.0;
  reg      next;

  always @(D) changed = $realtime;
  always @(posedge R) released = $realtime;

  always @(ahb_slave_gate_tb.power_up) Q = (R === 1'b0) ? 1'b0 : ahb_slave_gate_tb.coin();

  always @(R) begin
    if (R === 1'b0) Q = 1'b0;
  end

  always @(posedge C) begin
    if (R === 1'b1) begin
      if ($realtime - changed < ahb_slave_gate_tb.WINDOW || $realtime - released < ahb_slave_gate_tb.WINDOW)
        next = ahb_slave_gate_tb.resolve();
      else
        next = D;
      #(ahb_slave_gate_tb.CLOCK_TO_Q);
      if (R === 1'b1) Q = next;
    end
  end

endmodule

// GATES
module \$_NOT_ (input A, output Y);
  assign Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign Y = A & B;
endmodule

module \$_OR_ (input A, input B, output Y);
  assign Y = A | B;
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign Y = A ^ B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign Y = S ? B : A;
endmodule
