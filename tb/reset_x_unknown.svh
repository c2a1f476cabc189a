  // outputs seen unknown, by name, with the cycle of the first
  int unknown_cycles [string];
  int first_unknown [string];

  task automatic unknown(string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
    end
    unknown_cycles[name]++;
  endtask

  task automatic report_unknown(inout int faults);
    foreach (unknown_cycles[name]) begin
      faults++;
      $display("unknown: %s in %0d cycles, first after cycle %0d", name, unknown_cycles[name], first_unknown[name]);
    end
  endtask
