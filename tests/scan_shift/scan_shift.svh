// included by the scan benches of both levels, which declare CHAINS, scan_clock, test_scan_in
// and test_scan_out

localparam real SCAN_PERIOD = 40.0;

int length [CHAINS];
bit inverted [CHAINS];
int cycles;
int errors;

// a different pseudo-random stream on every chain, so that crossed chains are seen too
bit stream [CHAINS][$];

task automatic read_chains();
  string file_name;
  int file, chain, flops, invert, count, longest;
  if (!$value$plusargs("chains=%s", file_name))
    $fatal(1, "no +chains=FILE given");
  file = $fopen(file_name, "r");
  if (file == 0)
    $fatal(1, "cannot read %s", file_name);
  count = 0;
  while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
    if (chain != count || chain >= CHAINS || flops < 1)
      $fatal(1, "%s: line %0d does not describe chain %0d", file_name, count + 1, count);
    length[chain] = flops;
    inverted[chain] = invert;
    count++;
  end
  $fclose(file);
  if (count != CHAINS)
    $fatal(1, "%s lists %0d chains, the design has %0d", file_name, count, CHAINS);

  // load every chain with its stream and unload it whole
  longest = 0;
  foreach (length[chain])
    if (length[chain] > longest)
      longest = length[chain];
  cycles = 2 * longest + 8;
endtask

task automatic make_streams();
  for (int chain = 0; chain < CHAINS; chain++) begin
    bit [31:0] state = 32'hACE1 + 32'h9E37_79B9 * (chain + 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      stream[chain].push_back(state[0]);
    end
  end
endtask

// The input changes in the low phase and the output is sampled a quarter period later, ahead of
// the rising edge. A bit shifted in at edge c is due at the output ahead of edge c + length, not
// one edge earlier or later, so a chain of the wrong length fails as well as a broken one.
task automatic shift_and_compare();
  int mismatches [CHAINS];
  errors = 0;
  foreach (mismatches[chain])
    mismatches[chain] = 0;

  for (int cycle = 0; cycle < cycles; cycle++) begin
    for (int chain = 0; chain < CHAINS; chain++)
      test_scan_in[chain] = stream[chain][cycle];
    #(SCAN_PERIOD / 4);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        logic expected;
        expected = stream[chain][cycle - length[chain]] ^ inverted[chain];
        if (test_scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: %b ahead of edge %0d, expected %b", chain,
                     test_scan_out[chain], cycle, expected);
          mismatches[chain]++;
        end
      end
    end

    #(SCAN_PERIOD / 4);
    scan_clock = 1;
    #(SCAN_PERIOD / 2);
    scan_clock = 0;
  end

  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
             cycles - length[chain], mismatches[chain]);
    errors += mismatches[chain];
  end
endtask
