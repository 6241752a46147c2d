// Constants shared by the canceller's units.
package pimc_pkg;

  // ENGINE
  localparam int FRAME_POINTS = 256;
  localparam int FFT_LATENCY = 270;             // advancing edges from an input word to its output word

  // SLOT SCHEDULE
  // The engine takes its first input of a slot four steps after the start, and the transform frames follow
  // back to back from there.
  localparam int FIRST_INPUT_STEP = 4;

  // Real cycles from one slot start to the earliest next one.
  function automatic int slot_cycles(int terms);
    return (terms + 6) * FRAME_POINTS + 128;
  endfunction

  // Uplink samples a slot may trail by at its start before it is skipped.
  function automatic int lag_limit(int terms);
    return 40 + 8 * (6 - terms);
  endfunction

  // Number of macros under test: basis window and weight store pairs, spectra, uplink, three lines.
  function automatic int macro_count(int terms);
    return terms + 5;
  endfunction

  // ARITHMETIC
  function automatic logic [7:0] bitrev8(logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7-i];
    end
    return reversed;
  endfunction

endpackage
