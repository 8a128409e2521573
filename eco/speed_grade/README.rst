..
   ----------------------------------------------------------------------------
   README.rst: patch set of the 1 GHz grade
   ----------------------------------------------------------------------------

The 1 GHz grade of release 3.0 changes no source (Specification, section 20.3), so
this set holds no patch, and ``make g1-source`` copies release 2.0's patched sources
to ``build/g1/src``. A later timing change of the grade goes here as ``rtl.patch``,
``tb.patch`` or ``model.patch``, applied after the three sets of releases 1.1 to 2.0.
