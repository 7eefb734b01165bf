diff -ruN a/model/accuracy.py b/model/accuracy.py
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -11,6 +11,8 @@
 from qr_slice import decode_return, element, feed_beats, slice_return  # noqa: E402
 
 SEED = 2024
+MUTED_SEED = 2025
+MOST_MUTED = 16
 
 
 def reference(vectors, lambdas, powers, limits):
@@ -19,7 +21,8 @@
     column_power = np.sum(np.abs(weights) ** 2, axis=0)
     scaled = weights * np.sqrt(np.minimum(powers, POWER_MAX) / 65536.0 / column_power)
     port_power = np.sum(np.abs(scaled) ** 2, axis=1)
-    factor = min(1.0, np.sqrt(np.min(np.asarray(limits) / 65536.0 / port_power)))
+    live = port_power > 0
+    factor = min(1.0, np.sqrt(np.min(np.asarray(limits)[live] / 65536.0 / port_power[live])))
     return weights, scaled * factor
 
 
@@ -37,9 +40,12 @@
     return 20.0 * np.log10(np.linalg.norm(value - ref) / np.linalg.norm(ref))
 
 
-def main():
-    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 1000
-    rng = np.random.default_rng(SEED)
+def measure(rng, jobs, most_muted):
+    """Errors in dB of the slice's weights, the normalized weights and the reference rounded to Q1.15.
+
+    With most_muted above 0 every job mutes 1 to most_muted ports at random (PA
+    limit 0), and the reference solves over the live ports.
+    """
     before = []
     after = []
     floor = []
@@ -53,25 +59,45 @@
         lambdas = [int(x) for x in lambdas]
         powers = [int(x) for x in rng.integers(0x0400, 0x10000, size=n)]
         limits = [int(x) for x in rng.integers(0x0100, 0x4000, size=32)]
+        muted = []
+        if most_muted:
+            count = int(rng.integers(1, most_muted + 1))
+            muted = sorted(int(port) for port in rng.choice(32, size=count, replace=False))
+            for port in muted:
+                limits[port] = 0
+        live = [port for port in range(32) if port not in muted]
 
         ports = [[(int(vectors[p, c].real), int(vectors[p, c].imag)) for p in range(32)]
                  for c in range(n)]
-        returned = slice_return(feed_beats(0, 0, n, lambdas, ports))
+        returned = slice_return(feed_beats(0, 0, n, lambdas, ports, muted))
         _, weights = decode_return(returned)
         out = output_weights(normalize_return(returned, powers + [0] * (8 - n), limits), n)
+        assert not np.any(out[muted])
 
-        ideal, ideal_out = reference(vectors, lambdas, powers, limits)
-        before.append(relative_db(weights[:, :n], ideal))
-        after.append(relative_db(out, ideal_out))
+        fed = vectors.copy()
+        fed[muted] = 0
+        ideal, ideal_out = reference(fed, lambdas, powers, limits)
+        before.append(relative_db(weights[live, :n], ideal[live]))
+        after.append(relative_db(out[live], ideal_out[live]))
         rounded = (np.round(ideal_out.real * 32768) + 1j * np.round(ideal_out.imag * 32768)) / 32768
-        floor.append(relative_db(rounded, ideal_out))
+        floor.append(relative_db(rounded[live], ideal_out[live]))
+    return before, after, floor
 
-    print(f"{jobs} random jobs, lambda 0 to 65535 (U4.12), seed {SEED}")
+
+def report(before, after, floor):
     print(f"slice weights:      worst {max(before):6.1f} dB, median {np.median(before):6.1f} dB")
     print(f"normalized weights: worst {max(after):6.1f} dB, median {np.median(after):6.1f} dB")
     print(f"reference rounded to the output format: worst {max(floor):6.1f} dB, "
           f"median {np.median(floor):6.1f} dB")
 
 
+def main():
+    jobs = int(sys.argv[1]) if len(sys.argv) > 1 else 1000
+    print(f"{jobs} random jobs, lambda 0 to 65535 (U4.12), seed {SEED}")
+    report(*measure(np.random.default_rng(SEED), jobs, 0))
+    print(f"{jobs} random jobs with 1 to {MOST_MUTED} ports muted, against the live ports, seed {MUTED_SEED}")
+    report(*measure(np.random.default_rng(MUTED_SEED), jobs, MOST_MUTED))
+
+
 if __name__ == "__main__":
     main()
diff -ruN a/model/bfw.py b/model/bfw.py
--- a/model/bfw.py
+++ b/model/bfw.py
@@ -17,6 +17,11 @@
 PA_BASE = 32
 
 
+def muted_ports(limits):
+    """Ports whose PA limit is 0 in the job's tables (revision C0)."""
+    return [port for port, limit in enumerate(limits) if limit == 0]
+
+
 def reset_tables():
     return [RESET_LAMBDA] * 16 + [RESET_POWER] * 16 + [RESET_PA] * 32
 
@@ -95,12 +100,14 @@
             n, layers, tables = decision["n"], decision["layers"], decision["tables"]
             job_id = len(result) % JOBS
             lambdas = [tables[LAMBDA_BASE + layer] for layer in layers]
-            feed = feed_beats(job_id, decision["subband"], n, lambdas, decision["vectors"])
+            limits = tables[PA_BASE:PA_BASE + PORTS]
+            muted = muted_ports(limits)
+            feed = feed_beats(job_id, decision["subband"], n, lambdas, decision["vectors"], muted)
             ret = slice_return(feed)
             powers = [tables[POWER_BASE + layer] for layer in layers] + [0] * (8 - n)
-            limits = tables[PA_BASE:PA_BASE + PORTS]
             wgt = normalize_return(ret, powers, limits)
-            result.append(dict(decision, feed=feed, ret=ret, powers=powers, limits=limits, wgt=wgt))
+            result.append(dict(decision, feed=feed, ret=ret, powers=powers, limits=limits, muted=muted,
+                               wgt=wgt))
         return result
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,8 @@
 from qr_slice import decode_return  # noqa: E402
 
 OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
-BANNER = "// generated by python3 model/gen_cases.py\n"
+COMMAND = "python3 model/gen_cases.py with eco/c0/model.patch applied (eco/c0/make_cases_patch.sh)"
+BANNER = f"// generated by {COMMAND}\n"
 
 
 class Case:
@@ -374,8 +375,116 @@
     return case
 
 
+# Port muting (C0)
+# mute_one, mute_headroom and mute_lone_port share one PA table, so that the
+# testbench can run their jobs side by side.
+MUTED_PORT = 13
+SHARED_LIMIT = 0x0400
+
+
+def limits_muting(ports, limit):
+    return [(PA_BASE + port, 0 if port in ports else limit) for port in range(32)]
+
+
+def mute_one():
+    case = Case("mute_one", 117)
+    for layer in range(2):
+        case.vector(14, layer, case.random_vector())
+    case.packet(limits_muting([MUTED_PORT], SHARED_LIMIT))
+    case.decision(14, 2, [0, 1])
+    return case
+
+
+def mute_headroom():
+    # With a limit like the others the muted port would set the port step, since
+    # its elements are the largest. Muted, it leaves the step to a live port.
+    case = Case("mute_headroom", 118)
+    large = [(21000, -14000), (-16000, 19000)]
+    for layer in range(2):
+        ports = case.random_vector()
+        ports[MUTED_PORT] = large[layer]
+        case.vector(15, layer, ports)
+    case.packet(limits_muting([MUTED_PORT], SHARED_LIMIT))
+    case.decision(15, 2, [0, 1])
+    return case
+
+
+# One muted port in every word, at each element position twice
+SEVERAL_MUTED = [4 * word + word % 4 for word in range(8)]
+
+
+def mute_several():
+    # A low limit on live port 7, so that the port step scales the job
+    case = Case("mute_several", 119)
+    for layer in range(2):
+        case.vector(16, layer, case.random_vector())
+    case.packet(limits_muting(SEVERAL_MUTED, 0xFFFF) + [(PA_BASE + 7, 0x0100)])
+    case.decision(16, 2, [0, 1])
+    return case
+
+
+def mute_most():
+    # The 24 ports that mute_several leaves live, muted beside its eight. Between
+    # the two, every port is muted once with power on it and live ports beside
+    # it, so a mute bit that the feed ignores always changes a job's weights.
+    case = Case("mute_most", 124)
+    muted = [port for port in range(32) if port not in SEVERAL_MUTED]
+    case.vector(10, 0, case.random_vector())
+    case.packet(limits_muting(muted, 0xFFFF))
+    case.decision(10, 1, [0])
+    return case
+
+
+def mute_all():
+    case = Case("mute_all", 120)
+    for layer in range(2):
+        case.vector(17, layer, case.random_vector())
+    case.packet(all_limits(0) + [(LAMBDA_BASE + 1, 0x0100)])
+    case.decision(17, 2, [0, 1])
+    return case
+
+
+def mute_lone_port():
+    case = Case("mute_lone_port", 121)
+    ports = [(0, 0)] * 32
+    ports[MUTED_PORT] = (23170, -23170)
+    case.vector(13, 0, ports)
+    case.packet(limits_muting([MUTED_PORT], SHARED_LIMIT))
+    case.decision(13, 1, [0])
+    return case
+
+
+def mute_commit():
+    # The same job before, during and after a port is muted, with a commit
+    # between each pair
+    case = Case("mute_commit", 122)
+    case.vector(12, 0, case.random_vector())
+    case.packet(all_lambdas(0x0100))
+    case.decision(12, 1, [0])
+    case.packet([(PA_BASE + 6, 0)])
+    case.decision(12, 1, [0])
+    case.packet([(PA_BASE + 6, 0xFFFF)])
+    case.decision(12, 1, [0])
+    return case
+
+
+def mute_dropped():
+    # PA 0 written by a stray payload word and by a packet that a header cuts
+    # short. The next packet commits, and port 9 must stay live.
+    case = Case("mute_dropped", 123)
+    case.vector(11, 0, case.random_vector())
+    case.payload(PA_BASE + 9, 0)
+    case.header(2)
+    case.payload(PA_BASE + 9, 0)
+    case.packet([(LAMBDA_BASE, 0x0100)])
+    case.decision(11, 1, [0])
+    return case
+
+
 CASES = [burst, layers, lambda_zero, lambda_range, zero_vector, dependent, growth, bad_decisions,
-         power_limits, config, mid_vector, same_subband, csi_rules, held_decisions, random_case, bound]
+         power_limits, config, mid_vector, same_subband, csi_rules, held_decisions, random_case, bound,
+         mute_one, mute_headroom, mute_several, mute_all, mute_lone_port, mute_commit, mute_dropped,
+         mute_most]
 
 
 def write(path, width, values):
@@ -404,7 +513,10 @@
 
 
 def worst_error(jobs):
-    """Worst slice error against double precision over the jobs without a zero-norm column."""
+    """Worst slice error against double precision over the jobs without a zero-norm column.
+
+    The reference of a job with muted ports solves over its live ports.
+    """
     worst = None
     for job in jobs:
         fields, weights = decode_return(job["ret"])
@@ -412,6 +524,7 @@
             continue
         n = job["n"]
         vectors = np.array([[complex(*port) for port in vector] for vector in job["vectors"]]).T / 32768.0
+        vectors[job["muted"]] = 0
         lambdas = np.diag([job["tables"][LAMBDA_BASE + layer] / 4096.0 for layer in job["layers"]])
         ideal = vectors @ np.linalg.inv(vectors.conj().T @ vectors + lambdas)
         error = 20 * np.log10(np.linalg.norm(weights[:, :n] - ideal) / np.linalg.norm(ideal))
@@ -441,7 +554,7 @@
         print(f"{case.name:14s} csi {counts[0]:5d}  grp {counts[1]:4d}  jobs {counts[2]:3d}"
               f"  dropped at stacking {counts[3]}{error}")
     with open(os.path.join(OUTPUT, "cases.txt"), "w") as handle:
-        handle.write("# generated by python3 model/gen_cases.py\n" + "\n".join(names) + "\n")
+        handle.write(f"# generated by {COMMAND}\n" + "\n".join(names) + "\n")
 
 
 if __name__ == "__main__":
diff -ruN a/model/qr_slice.py b/model/qr_slice.py
--- a/model/qr_slice.py
+++ b/model/qr_slice.py
@@ -291,8 +291,12 @@
     return return_beats(job, subband, n, w_re, w_im, exponents, flags)
 
 
-def feed_beats(job, subband, n, lambdas, vectors):
-    """Build a feed from the slot lambdas and the chosen vectors (lists of 32 (I, Q) pairs)."""
+def feed_beats(job, subband, n, lambdas, vectors, muted=()):
+    """Build a feed from the slot lambdas and the chosen vectors (lists of 32 (I, Q) pairs).
+
+    The element of every port in muted (its PA limit is 0) is fed as zero in
+    every vector, as the stacker does from revision C0 on.
+    """
     beats = [job | (subband << 8) | (n << 16)]
     lambda_beat = 0
     for slot in range(n):
@@ -307,6 +311,8 @@
                     value = (0, 0)
                 elif row < REG_ROWS:
                     value = (0x4000 if row == column else 0, 0)
+                elif row - REG_ROWS in muted:
+                    value = (0, 0)
                 else:
                     value = vectors[column][row - REG_ROWS]
                 beat |= pack_element(*value) << (32 * i)
