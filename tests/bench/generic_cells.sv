// Generic cells with late flop inputs

`timescale 1ns/1ps

package late_inputs_pkg;

  // Flops whose instance name holds one of these words see D late. "*" names every flop, and a
  // leading "!" turns the choice round.
  string late_words[$];
  bit    late_inverted = 0;
  real   late_ns       = 0.060;

  // Take a pattern such as "state count" or "!seen"
  function automatic void set_pattern(string pattern);
    string word;
    late_words.delete();
    late_inverted = 0;
    if (pattern.len() > 0 && pattern[0] == "!") begin
      late_inverted = 1;
      pattern = pattern.substr(1, pattern.len() - 1);
    end
    word = "";
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == " ") begin
        if (word.len() > 0)
          late_words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(pattern[i])};
      end
    end
  endfunction

  function automatic bit holds(string name, string word);
    if (word == "*")
      return 1;
    for (int i = 0; i + word.len() <= name.len(); i++)
      if (name.substr(i, i + word.len() - 1) == word)
        return 1;
    return 0;
  endfunction

  function automatic real input_delay(string name);
    bit named;
    named = 0;
    foreach (late_words[i])
      named |= holds(name, late_words[i]);
    return (named ^ late_inverted) ? late_ns : 0.0;
  endfunction

endpackage

// Gates
module \$_BUF_ (input A, output Y);
  assign Y = A;
endmodule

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

// Flops
// Each starts at a drawn value, as at power-up, and samples its D input as it was late_ns
// earlier when its name is chosen. The copy of D is set once after time 0, because a tied input
// never changes.
module \$_DFF_P_ (input C, input D, output reg Q);
  import late_inputs_pkg::*;
  string name;
  logic  seen;

  initial begin
    name = $sformatf("%m");
    Q = 1'($urandom_range(1));
    #0.001 seen = D;
  end

  always @(D) seen <= #(input_delay(name)) D;
  always @(posedge C) Q <= seen;
endmodule

module \$_DFFE_PP_ (input C, input D, input E, output reg Q);
  import late_inputs_pkg::*;
  string name;
  logic  seen;
  logic  enable_seen;

  initial begin
    name = $sformatf("%m");
    Q = 1'($urandom_range(1));
    #0.001;
    seen = D;
    enable_seen = E;
  end

  always @(D) seen <= #(input_delay(name)) D;
  always @(E) enable_seen <= #(input_delay(name)) E;
  always @(posedge C) if (enable_seen) Q <= seen;
endmodule

module \$_DFF_PP0_ (input C, input D, input R, output reg Q);
  import late_inputs_pkg::*;
  string name;
  logic  seen;

  initial begin
    name = $sformatf("%m");
    Q = 1'($urandom_range(1));
    #0.001 seen = D;
  end

  always @(D) seen <= #(input_delay(name)) D;
  always @(posedge C or posedge R)
    if (R)
      Q <= 1'b0;
    else
      Q <= seen;
endmodule
