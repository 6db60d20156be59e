# ==============================================================================
# slot_latency_report.awk : latency tables of one configuration
# ==============================================================================

# Variables: name, limit, phase_step (ps), core_period (ps), runs

BEGIN {
  split("tx_reset full_load after_empty spaced", conditions, " ")
  split("early late", arrivals, " ")
  split("lead unowned idle range", reasons, " ")
  bins = 20
  worst = -1
  delay_low = 1e9
  delay_high = -1
}

FNR == 1 {
  run++
  finished[run] = 0
}

/^HEADER / {
  condition = $7; phase = $9; arrival = $11; latency = $13; delay = $15
  headers++
  by_condition[condition, latency]++
  condition_count[condition]++
  by_arrival[arrival, latency]++
  arrival_count[arrival]++
  bin = int(phase / (core_period / bins))
  if (bin >= bins) bin = bins - 1
  by_phase[bin, latency]++
  phase_count[bin]++
  phases[headers] = phase
  seen[latency] = 1
  if (latency > worst) worst = latency
  if (delay < delay_low) delay_low = delay
  if (delay > delay_high) delay_high = delay
  next
}

/^EMPTY / {
  empty[$7]++
  empties++
  next
}

/error:/ {
  errors++
  if (errors <= 20) error_lines[errors] = $0
  next
}

/^SLOT LATENCY RUN (PASS|FAIL)/ {
  finished[run] = 1
  if ($4 == "FAIL") failed_runs++
  next
}

function histogram(table, key,    text, latency) {
  text = ""
  for (latency = 0; latency <= worst; latency++) {
    if (latency in seen) text = text sprintf("  %d:%-4d", latency, table[key, latency] + 0)
  }
  return text
}

END {
  print "=== " name " ==="
  print ""
  print "Latency in tx_clk cycles by condition, as latency:headers."
  print ""
  printf "%-12s %7s  %s\n", "condition", "headers", "latencies"
  for (i = 1; i in conditions; i++) {
    printf "%-12s %7d %s\n", conditions[i], condition_count[conditions[i]], histogram(by_condition, conditions[i])
  }
  print ""
  print "Latency by slot_sync arrival in its input budget (early 2%, late 45% of the tx_clk period)."
  print ""
  printf "%-12s %7s  %s\n", "arrival", "headers", "latencies"
  for (i = 1; i in arrivals; i++) {
    printf "%-12s %7d %s\n", arrivals[i], arrival_count[arrivals[i]], histogram(by_arrival, arrivals[i])
  }
  print ""
  printf "Latency by phase of the sampling tx_clk edge after the last clk_core rise, in %.1f ps bins.\n", core_period / bins
  print ""
  printf "%-12s %7s  %s\n", "phase (ps)", "headers", "latencies"
  for (bin = 0; bin < bins; bin++) {
    printf "%5.0f-%-6.0f %7d %s\n", bin * core_period / bins, (bin + 1) * core_period / bins, phase_count[bin],
           histogram(by_phase, bin)
  }

  # Largest step between sampled phases, around the clk_core period
  count = 0
  for (i = 1; i <= headers; i++) sorted[++count] = phases[i] + 0
  for (i = 2; i <= count; i++) {
    value = sorted[i]
    for (j = i - 1; j >= 1 && sorted[j] > value; j--) sorted[j + 1] = sorted[j]
    sorted[j + 1] = value
  }
  step = count ? sorted[1] + core_period - sorted[count] : core_period
  for (i = 2; i <= count; i++) if (sorted[i] - sorted[i - 1] > step) step = sorted[i] - sorted[i - 1]

  print ""
  printf "%-34s %d in %d runs\n", "headers", headers, run
  printf "%-34s %.1f ps\n", "largest phase step", step
  if (headers) printf "%-34s %.1f to %.1f ps\n", "tx_valid pin after the edge", delay_low, delay_high
  printf "%-34s %d (lead %d, unowned %d, idle %d, range %d)\n", "empty slots, no word valid", empties,
         empty["lead"], empty["unowned"], empty["idle"], empty["range"]
  printf "%-34s %s\n", "worst latency", worst < 0 ? "none" : worst " tx_clk cycles"
  for (i = 1; i <= errors && i <= 20; i++) print error_lines[i]

  # Verdict
  reasons_text = ""
  for (i = 1; i <= runs; i++) if (!finished[i]) reasons_text = reasons_text sprintf(", run %d did not complete", i)
  if (run < runs) reasons_text = reasons_text sprintf(", %d of %d run logs", run, runs)
  if (errors) reasons_text = reasons_text sprintf(", %d errors", errors)
  if (worst > limit) reasons_text = reasons_text sprintf(", latency %d over the limit %d", worst, limit)
  if (step > phase_step) reasons_text = reasons_text sprintf(", phase step %.1f ps over %.1f ps", step, phase_step)
  for (i = 1; i in conditions; i++) {
    if (!condition_count[conditions[i]]) reasons_text = reasons_text ", no header under " conditions[i]
  }
  for (i = 1; i in arrivals; i++) {
    if (!arrival_count[arrivals[i]]) reasons_text = reasons_text ", no " arrivals[i] " arrival"
  }
  for (i = 1; i in reasons; i++) {
    if (!empty[reasons[i]]) reasons_text = reasons_text ", no " reasons[i] " empty slot"
  }
  print ""
  if (reasons_text == "") {
    printf "%s PASS, worst %d tx_clk cycles\n", name, worst
  } else {
    printf "%s FAIL:%s\n", name, substr(reasons_text, 2)
  }
}
