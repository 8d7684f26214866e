1.0 GHz grade: first full pass
==============================

@@INTRO

Flow
----

.. list-table:: Stage results at SS (flow's own reports)
   :header-rows: 1

   * - Stage
     - Worst setup slack
     - Notes
   * - Placement, after the tree stage's repair on a copy
     - +0.037 ps (ideal clocks)
     - runs/grade_trial.rst
   * - Clock tree, before repair
     - -377.1 ps
     - 228 ps of setup skew into the y store's clock gates
   * - Clock tree, after repair
     - +0.048 ps
     - 2,536 cells resized, 224 buffers, 3,526 hold buffers
   * - Global route, before repair
     - -78.7 ps
     - 0 overflow
   * - Global route, after repair
     - +0.026 ps
     - 82 hold buffers
@@FLOWROWS

@@REST
