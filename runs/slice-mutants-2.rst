=========================================================
slice-mutants-2: tests for the slice's surviving mutants
=========================================================

Slice-signoff-11 left three survivors of sign-off's fixed draw of 30
mutants (13, 15, 32) and two of the 20 in control logic (92, 98). Three
directed tests were added to the cluster bench inside existing runs
(2ee5222, merged at 339d5d2), each checking a rule of the *Lurio-L2
specification* or *Lurio-L2 interfaces*, never a cycle count:

* ``hit_behind_four_misses`` (probe run): with the fills held, four load
  misses take the four miss entries, a hit behind them completes, only
  three reads reach the mesh (one per fill credit) and a fifth miss
  waits. Catches 98.
* ``request_behind_spill`` (probe run): a core request for a line that
  waits in the slice's receive buffer (entry 2, behind two own fills held
  by stuck write-backs) waits at the head of the queue with the hit
  behind it, and is served without a mesh read once installed. Catches
  15 and 98.
* ``probe_during_move`` (races run): a probe that reaches a slice while
  it moves a line from its own spill queue into its receive buffer waits
  for the install; six trials of the dirty-victim case, with the sender
  held behind write-backs so that the move lasts. Catches 32 and 92.

Each mutant was also applied by hand to a copy of the RTL and made the
run that holds its test fail, while the true RTL passes.

Runs on 2ee5222
---------------

::

    signoff run signoff/l2_slice.toml --only mutants -j 2     (21 min)
    PASS  mutants      all: 29 of 30 caught (96.7%); control: 20 of 20 (100%)
    signoff run signoff/l2_slice.toml --only design,bench     PASS, 15 of 15 items
    signoff run signoff/l2_cluster.toml --only design,bench   PASS, 16 of 16 items

Mutant 13 still survives. It changes only where the receive buffer's
install search starts among full entries; the documents set no install
order, and refilling an entry takes far longer than an install, so no
entry can be starved. No test was forced on it.

Weaknesses
----------

* The bench's runs now take about 41 s together on a quiet machine (38 s
  before), over the 40 s that sign-off asks for; sign-off measured 49 s
  and 53 s on a loaded machine. Fewer move trials would win time back.
* ``request_behind_spill`` checks the line match of receive-buffer entry
  2 only, the entry that sign-off's mutant hits.
* ``probe_during_move`` reaches the move through a sweep of request
  delays: on the present RTL a monitor saw a move in three of its trials.
  An RTL with other timing may reach it in other trials or none.

The whole runs of the slice (slice-signoff-11) and the cluster
(cluster-signoff-9) judged the bench before these tests.
